# Static drop of the grid on a placed database
suppress_message STA 1212
foreach lib $::env(LIBS_TYPICAL) {
    read_liberty $lib
}
read_db $::env(DROP_ODB)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set out [file dirname $::env(DROP_ODB)]/reports
file mkdir $out

# Add each macro's full-load power from the locked limits to its Liberty power, because the macros'
# Liberty views carry only part of it. Without this the estimate read 1.85% where sign-off read 5.88%.
set limits [expr {[info exists ::env(DROP_LIMITS)] ? $::env(DROP_LIMITS) : "signoff/tsumebite_iommu.limits.toml"}]
set channel [open $limits]
set limit_text [read $channel]
close $channel
set scene [sta::cmd_scene]
set macro_watts 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp -line "^macro_mw\\.$master = (\[0-9.\]+)" $limit_text -> milliwatts]} {
        error "grid_drop: no macro_mw for $master in $limits"
    }
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set watts [expr {$liberty + $milliwatts / 1000.0}]
    psm::set_inst_power $inst $scene $watts
    set macro_watts [expr {$macro_watts + $watts}]
}
puts [format "grid_drop: macros %.1f mW with their full-load power from %s" [expr {1000 * $macro_watts}] $limits]

# Use the platform's layer resistances, as the grid stage set them
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Read the pad feed points of the committed source list
set sources [expr {[info exists ::env(DROP_SOURCES)] ? $::env(DROP_SOURCES) : "signoff/tsumebite_iommu.sources.toml"}]
set channel [open $sources]
set text [read $channel]
close $channel

set failed 0
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> entries]} {
        error "grid_drop: no $net feed points in $sources"
    }

    # Make each feed point a pin of the net, a strap wide and half a micron long. The solver takes a pin
    # only where it covers a node of the strap, and the nearest M6 crossing lies 0.224 um off the point.
    set db_net [$block findNet $net]
    set port [odb::dbBTerm_create $db_net ${net}_feed]
    $port setSigType [$db_net getSigType]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.144 * $micron)}]
    set reach [expr {round(0.25 * $micron)}]
    set count 0
    foreach {- layer x y} [regexp -all -inline {\["(M\d)", ([\d.]+), ([\d.]+)\]} $entries] {
        set x [expr {round($x * $micron)}]
        set y [expr {round($y * $micron)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $reach}] [expr {$x + $half}] [expr {$y + $reach}]
        incr count
    }
    $pin setPlacementStatus FIRM
    puts "grid_drop: $count feed points on $net"

    # Solve and find the worst instance terminal
    analyze_power_grid -net $net -voltage_file $out/grid_drop_$net.csv
    set worst 0.0
    set where ""
    set file [open $out/grid_drop_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? 0.7 - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst at ($x, $y)"
        }
    }
    close $file
    set share [expr {100.0 * $worst / 0.7}]
    puts [format "grid_drop: %s worst static drop %.2f%% (%.1f mV) at %s" $net $share [expr {1000 * $worst}] $where]
    if {$share > 3.0} {
        incr failed
    }
}
if {$failed} {
    error "grid_drop: the drop exceeds 3% on $failed nets"
}
