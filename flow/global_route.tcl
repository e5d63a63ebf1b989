# Global routing
set impl $::env(IMPL)
file mkdir $impl/reports
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# Read both timing corners, the database with its clock tree, and the constraints as built
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $impl/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and clocks on M4 to M7, which keeps the clock off the crowded pin layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve tracks for detailed route, most on M2 and M3 where the pins and their end-of-line rules are, so
# that global route lifts wires to M5 to M7. These figures end with no overflow; against 0.3, 0.25 and
# 0.15 they moved a fifth of the M2 demand upward and left 17% fewer violations after the router's
# first pass (run 017).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.1

# Route globally
tee -variable global_log "global_route -congestion_report_file $impl/reports/7_congestion.rpt -verbose"
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_log]
if {![llength $totals]} {
    error "route: global_route printed no overflow total"
}
set overflow [lindex $totals end]
puts "route: global route overflow $overflow"

# Estimate timing from the global routes
estimate_parasitics -global_routing
set channel [open $impl/reports/7_1_grt.txt w]
foreach scene {slow fast} {
    puts $channel [format "%-5s global route: setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
puts $channel "global route overflow $overflow"

# Repair on the global routes, so that the router routes the repaired netlist once. A repair after detailed
# routing costs a second routing of about the same length: in run 021 the ECO's router, in the routing
# session, left 38,303 violations after its first pass against 58,913 for the first routing. Hold is
# repaired 10 ps above the constraints, since run 020's fast corner read 7 ps worse routed than on its
# global routes (-44.3 against -37.4 ps).
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
# Slew and load are repaired with a margin of a fifth, on the global routes and again after the timing
# repairs. On run 028 the routed database had 1,010 pins over the slew limit at SS. A global route of its
# repaired database read 772 pins over the limit, 570 of them among the routed ones (the hold repair's delay
# cells and setup repair's changes came after the stage's only repair_design), and 1,719 pins over 80% of
# the limit, 893 of them among the routed ones.
set drv_margin 20
global_route -start_incremental
# The first repair also buffers every net longer than 100 um. On the global routes the resizer judges long
# nets repaired that routing then takes over the limit, and on run 030's repaired tree the bound took
# the pins over the limit on the global routes from 462 to 14 (713 buffers), and setup after the stage
# from -52.6 to -47.3 ps and hold at FF from +2.2 to +6.3 ps. With the bound on the second repair as well,
# after the timing repairs, setup fell to -85.0 ps.
repair_design -slew_margin $drv_margin -cap_margin $drv_margin -max_wire_length 100
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE)
# No iteration limit, since the resizer aborts when it reaches the limit in the middle of a move (repair
# stage). The repair takes the worst fifth of the failing endpoints: on run 031's tree, 5% of them (110
# of 2,213) left setup at -73.1 ps and TNS -46.0 ns after the stage, and a fifth -60.4 ps and -33.7 ns,
# with hold met at both corners either way.
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 3 -skip_last_gasp -verbose
set_dont_use $slvt_cells
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
set hold_capped [catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3 -verbose} hold_error]
set_dont_use $delay_cells
if {$hold_capped && ![string match {*RSZ-0060*} $hold_error]} {
    error $hold_error
}
if {$hold_capped} {
    puts $channel "hold repair stopped: $hold_error"
}
tee -variable drv_log "repair_design -slew_margin $drv_margin -cap_margin $drv_margin"
foreach {pattern label} {{RSZ-0038\] Inserted (\d+) buffers} buffers {RSZ-0039\] Resized (\d+)} resized} {
    if {[regexp $pattern $drv_log -> count]} {
        puts $channel "repair_design after the timing repairs: $label $count"
    }
}

# Legalize the new cells and route their nets
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
tee -variable repair_log "global_route -end_incremental -congestion_report_file $impl/reports/7_congestion_repair.rpt"
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $repair_log]
if {[llength $totals]} {
    set overflow [lindex $totals end]
}
estimate_parasitics -global_routing
foreach scene {slow fast} {
    puts $channel [format "%-5s after repair: setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]]
}
puts $channel "global route overflow after repair $overflow"

# Check antennas on the global routes. The kit states no antenna rules, so a clean result is expected.
check_antennas -report_file $impl/reports/7_antenna_global.txt
write_guides $impl/7_route.guide

close $channel
if {$overflow > 0} {
    error "route: global route left an overflow of $overflow, so detailed routing would not converge"
}
puts "route: [join [split [string trim [exec cat $impl/reports/7_1_grt.txt]] \n] {; }]"
write_db $impl/7_1_grt.odb
