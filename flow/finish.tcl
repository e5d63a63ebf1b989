# Fill and final files
set impl $::env(IMPL)
file mkdir $impl/reports
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

foreach lib $::env(LIBS_TYPICAL) {
    read_liberty $lib
}
read_db $impl/8_eco.odb
set block [ord::get_db_block]

# Fill every free site of the rows, with fill of each flavour, because the filler must match its neighbours'
# threshold implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect the supplies of every cell, the fill too
global_connect

# Rename any net that bears a port's name without being on that port. The written netlist would
# otherwise drive the port from two nets of one name. Scan stitching left such nets before it renamed them.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[$bterm getName]_internal"
        puts "finish: renamed net [$bterm getName], which is not on its port"
    }
}

# Write the database, the DEF and the netlist without the physical-only cells
write_db $impl/9_final.odb
write_def $impl/9_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $impl/9_final.v

# Stream the GDS with the trimmed technology, the kit's cells and the macros as black boxes
set gds_files $::env(CELL_GDS)
set command [list $::env(PYTHON) scripts/stream_gds.py \
    --def $impl/9_final.def --tech $::env(KLAYOUT_TECH) --map $::env(KLAYOUT_LAYER_MAP) \
    --lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) \
    --gds {*}$gds_files --top $::env(DESIGN_TOP) --allow-empty {fakeram.*} --out $impl/9_final.gds]
exec {*}$command >@ stdout 2>@ stderr

# Check that the stream holds nothing above M7
exec $::env(PYTHON) scripts/check_gds_layers.py $impl/9_final.gds $::env(KLAYOUT_LAYER_MAP) >@ stdout 2>@ stderr
