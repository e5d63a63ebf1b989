# Placement repair and legalization
set impl $::env(IMPL)
file mkdir $impl/reports
suppress_message STA 1212

# Read both corners, the database and the functional constraints
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $impl/5_1_gpl.odb
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]

# Estimate wires with the platform's figures, and clock wires at M5
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

# Give every constant input a tie cell of its own beside it. Synthesis maps one tie cell of each kind,
# and in run 020 the low one drove 393 pins across the die with a routed slew of 9.7 ns.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# Then share the tie cells: in each square of tie_bin um, the first tie cell of a kind takes the loads of
# the others, up to tie_loads of them, and the others go. A tie net then spans at most a square's
# diagonal. One cell a load was 393 TIELO cells in run 034 (repair_tie_fanout -max_fanout shares none).
set tie_bin 12.0
set tie_loads 12
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach master {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L} {
    set keepers {}
    set before 0
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        incr before
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [$inst getLocation] x y
        set key [list [expr {int($x / ($tie_bin * $micron))}] [expr {int($y / ($tie_bin * $micron))}]]
        if {[dict exists $keepers $key]} {
            lassign [dict get $keepers $key] keeper_net count
            if {$count + [llength $loads] <= $tie_loads} {
                foreach iterm $loads {
                    $iterm disconnect
                    $iterm connect $keeper_net
                }
                dict set keepers $key [list $keeper_net [expr {$count + [llength $loads]}]]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                continue
            }
        }
        dict set keepers $key [list $net [llength $loads]]
    }
    puts "place: $master, $before cells, $removed of them removed by sharing in squares of $tie_bin um"
}

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
# Hold every net to 50 loads. Placement's buffers left nets of up to 76 loads, and in run 034 one of them
# (74 loads) passed the global-route stage's slew repair and routed to 348 ps at its far loads (limit 320).
set_max_fanout 50 [current_design]
set start [clock seconds]
repair_design
puts "place: repair_design took [expr {[clock seconds] - $start}] s"
# Keep a site free beside every cell. Without it, the router's first pass left 91,000 violations, most of
# them M2 and M3 end-of-line rules between the pins of abutting cells.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_design_area

# Tie the supplies of the repair buffers to the grid
global_connect

write_db $impl/5_place.odb

proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
                || [string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]} continue
        incr count
    }
    return $count
}

# Count cells for sizing: build a quick tree and repair hold with the shift paths free, then count
# what would be placed. The database keeps none of this.
if {[info exists ::env(PLACE_TRIAL)] && $::env(PLACE_TRIAL)} {
    set placed [count_cells]
    set start [clock seconds]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
        -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -apply_ndr none
    # Time the ports from the built tree, as the constraints do once it exists
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 20 -max_buffer_percent 40
    detailed_placement
    set trial [count_cells]
    set channel [open $impl/reports/trial_cells.txt w]
    puts $channel "placed cells before the tree $placed"
    puts $channel "placed cells after a quick tree and hold repair $trial"
    close $channel
    puts "place: trial took [expr {[clock seconds] - $start}] s, $placed placed cells, $trial with a tree and hold repair"
}
