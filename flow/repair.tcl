# Timing repair on the built tree
set impl $::env(IMPL)
file mkdir $impl/reports
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# Read both timing corners and the database with its trees
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $impl/6_1_tree.odb
set block [ord::get_db_block]

# Time capture and shift paths in one session, the ports from the built tree as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5

# Buffer every port but the clocks, which have their pin buffers from the tree. buffer_ports skips inputs
# under case analysis, so the test controls get theirs one by one where it left them out.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {scan_en test_mode} {
    set bterm [$block findBTerm $name]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
        -buffer_name ${name}_pin_buffer -net_name ${name}_pin
}

# Buffer the test controls' nets and repair slew and load once more. Placement left scan_en as one net
# of 19,826 pins, because its constraints hold it constant, but it switches in the shift mode.
estimate_parasitics -placement
repair_design

report_worst_slack -max
report_worst_slack -min

# Repair setup with LVT cells first, unless a trial run asks to skip setup repair
set setup_repair [expr {![info exists ::env(SETUP_REPAIR)] || $::env(SETUP_REPAIR)}]
if {$setup_repair} {
    # Let the repair swap critical cells to SLVT within the budget. The worst 5% of the endpoints with
    # three passes each bound it, and the swap of the critical cells to SLVT that ends the command does
    # most of the work (-54 to -25 ps in run 016). No iteration limit is given: on run 031's netlist the
    # repair reached its 150th iteration in the middle of a move and aborted in the resizer's journal
    # (odb::dbDatabase::commitEco, signal 6), twice, at 13 and 14 threads.
    unset_dont_use $slvt_cells
    set_dont_use $::env(DONT_USE)
    repair_timing -setup -setup_margin 10 -repair_tns 5 -max_passes 3 -skip_last_gasp -verbose
    set_dont_use $slvt_cells
}

# Repair hold at both corners with LVT cells, the delay cells among them. The constraints' 8 ps of hold
# uncertainty stand in sign-off too, so 5 ps above them covers the step from estimated to extracted wires.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
# Without setup repair, hold repair may lengthen paths that miss setup. The buffer cap stops the repair on
# endpoints that it cannot mend, where it would otherwise add buffers without end.
set hold_options [expr {$setup_repair ? {} : {-allow_setup_violations}}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 6 {*}$hold_options -verbose
set_dont_use $delay_cells

# Legalize the new cells
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count the cells and check the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]

# Record the figures
set channel [open $impl/reports/6_cts.txt w]
foreach scene {slow fast} {
    puts $channel [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
puts $channel [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt $slvt_share]
close $channel
puts "repair: [join [split [string trim [exec cat $impl/reports/6_cts.txt]] \n] {; }]"
set clock_report_stage 6_cts
source scripts/clock_report.tcl

if {$slvt_share > 25.0} {
    error "repair: SLVT cells are [format %.1f $slvt_share]% of the cells, over the 25% budget"
}

# Connect the supplies of the new cells
global_connect
write_db $impl/6_cts.odb
