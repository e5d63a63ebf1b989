# Threshold swap ECO on the routed database
set impl $::env(IMPL)
set eco_vt_script [info script]
set source_odb [expr {[info exists ::env(ECO_VT_INPUT)] ? $::env(ECO_VT_INPUT) : "$impl/8_eco.odb"}]
set target_odb [expr {[info exists ::env(ECO_VT_OUTPUT)] ? $::env(ECO_VT_OUTPUT) : "$impl/8_1_vt.odb"}]
file mkdir $impl/reports

# Take the routed database as it is when the swap is left out
if {[info exists ::env(ECO_VT)] && $::env(ECO_VT) ne "" && !$::env(ECO_VT)} {
    set channel [open $impl/reports/8_1_vt.txt w]
    puts $channel "swap left out by ECO_VT=0, [file tail $target_odb] is a copy of [file tail $source_odb]"
    close $channel
    puts "eco_vt: swap left out by ECO_VT=0"
    file copy -force $source_odb $target_odb
    file mtime $target_odb [clock seconds]
    exit
}
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# Extract in a session of its own, as the routing stage's ECO does. ECO_VT_SPEF names parasitics already
# extracted from the same database.
if {[info exists ::env(ECO_VT_SPEF)]} {
    set spef $::env(ECO_VT_SPEF)
} else {
    set spef $impl/8_1_vt.spef
    set ::env(ECO_EXTRACT) [list $source_odb $spef]
    exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash -exit \
        [file join [file dirname [info script]] eco.tcl] >@ stdout 2>@ stderr
    unset ::env(ECO_EXTRACT)
}

# Time a routed database on the extracted parasitics. ECO_VT_CHECK names a swapped database to time in a
# session of its own, which prints its figures and ends.
set timed_odb [expr {[info exists ::env(ECO_VT_CHECK)] ? $::env(ECO_VT_CHECK) : $source_odb}]
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $timed_odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

proc slack_line {label} {
    set figures {}
    foreach scene {slow fast} {
        set corner [sta::find_scene $scene]
        lappend figures [format "%-5s %s: setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $scene $label \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]
    }
    return [join $figures \n]
}

# Pins over the slew limit, counted from the report
proc slew_violations {report} {
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set pins {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
            dict set pins $name 1
        }
    }
    close $stream
    return [dict size $pins]
}

if {[info exists ::env(ECO_VT_CHECK)]} {
    foreach line [split [slack_line after] \n] {
        puts "eco_vt check: $line"
    }
    puts "eco_vt check: slew over the limit at [slew_violations $impl/reports/8_1_vt_slew.rpt] pins"
    exit
}

set channel [open $impl/reports/8_1_vt.txt w]
set before "[slack_line before]\nslew over the limit at [slew_violations $impl/reports/8_1_vt_slew_before.rpt] pins"
puts $channel $before
puts $before

# Swap cells on the setup paths under the target from LVT to SLVT. The kit's two flavours share each cell's
# outline and pins and differ only in the implant, so the routed wires stay as they are and nothing is
# placed or routed again. A cell whose outputs, or a register whose pins, have less than ECO_VT_HOLD_GUARD
# ps of hold slack at either corner keeps its flavour, since the swap speeds up its short paths too. The SLVT share stays under
# ECO_VT_SHARE percent of the cells, inside the 25% budget. The master is swapped in the database, since
# replace_cell drops the extracted parasitics of the cell's nets for the resizer's estimate, and the
# slack read between passes would then no longer be that of the routed wires.
set hold_guard [expr {[info exists ::env(ECO_VT_HOLD_GUARD)] ? $::env(ECO_VT_HOLD_GUARD) : 10}]
set share_limit [expr {[info exists ::env(ECO_VT_SHARE)] ? $::env(ECO_VT_SHARE) : 20}]
set passes [expr {[info exists ::env(ECO_VT_PASSES)] ? $::env(ECO_VT_PASSES) : 6}]
# Swap on the paths with less than ECO_VT_SETUP_TARGET ps of setup slack, not only the failing ones: on run
# 034's swapped database sign-off read the worst setup path 11.9 ps worse than OpenSTA here (-13.6 against
# -1.7 ps), and seven endpoints failing where OpenSTA saw one.
set setup_target [expr {[info exists ::env(ECO_VT_SETUP_TARGET)] ? $::env(ECO_VT_SETUP_TARGET) : 12}]
set db [ord::get_db]
set cell_count [llength [$block getInsts]]
set slvt_count 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_count
    }
}
set slvt_limit [expr {int($cell_count * $share_limit / 100.0)}]
set units [sta::time_ui_sta 1.0]

# SLVT twin of an LVT cell, or nothing for a clock gate or a driver of a clock net, whose flavour stays
# as the tree was built and as the scan shift simulation models it
proc slvt_twin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return ""
        }
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Worst hold slack of the paths through a cell, read at its outputs, and for a register at its inputs as
# well, since the swap also changes its hold time
proc hold_slack_ps {inst} {
    set worst 1e9
    set pins [get_pins -of_objects [get_cells [$inst getName]]]
    if {![[$inst getMaster] isSequential]} {
        set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swapped 0
set held 0
for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -sort_by_slack -slack_max $setup_target \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        break
    }
    set candidates {}
    foreach path_end $ends {
        foreach pin [[$path_end path] pins] {
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin ne "NULL"} {
                set inst [$db_pin getInst]
                dict set candidates [$inst getName] $inst
            }
        }
    }
    # Read every candidate's hold slack before the first swap of the pass, so that the timing is
    # updated once for the pass and not after each swap
    set eligible {}
    dict for {name inst} $candidates {
        set twin [slvt_twin $inst]
        if {$twin eq ""} {
            continue
        }
        if {[hold_slack_ps $inst] < $hold_guard} {
            incr held
            continue
        }
        lappend eligible $name $twin
    }
    set pass_swaps 0
    foreach {name twin} $eligible {
        if {$slvt_count >= $slvt_limit} {
            break
        }
        [$block findInst $name] swapMaster [$db findMaster $twin]
        incr slvt_count
        incr pass_swaps
    }
    incr swapped $pass_swaps
    set line "pass $pass: [llength $ends] endpoints under $setup_target ps, $pass_swaps swaps, SLVT $slvt_count of $cell_count"
    puts $line
    puts $channel $line
    if {$pass_swaps == 0} {
        break
    }
}

# Swap the drivers of the pins over the slew limit as well, where their hold slack allows. A stronger
# driver shortens the transition on its routed wire, and pins a little over the limit come under it.
set slew_swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set report $impl/reports/8_1_vt_slew.rpt
    report_check_types -max_slew -violators > $report
    set stream [open $report]
    set lines [split [read $stream] \n]
    close $stream
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set db_pin [sta::sta_to_db_pin $driver]
            if {$db_pin ne "NULL" && [$db_pin getInst] ne "NULL"} {
                dict set drivers [[$db_pin getInst] getName] [$db_pin getInst]
            }
        }
    }
    set eligible {}
    dict for {name inst} $drivers {
        set twin [slvt_twin $inst]
        if {$twin eq ""} {
            continue
        }
        if {[hold_slack_ps $inst] < $hold_guard} {
            incr held
            continue
        }
        lappend eligible $name $twin
    }
    set pass_swaps 0
    foreach {name twin} $eligible {
        if {$slvt_count >= $slvt_limit} {
            break
        }
        [$block findInst $name] swapMaster [$db findMaster $twin]
        incr slvt_count
        incr pass_swaps
    }
    incr slew_swaps $pass_swaps
    set line "slew pass $pass: [dict size $drivers] drivers of pins over the limit, $pass_swaps swaps, SLVT $slvt_count of $cell_count"
    puts $line
    puts $channel $line
    if {$pass_swaps == 0} {
        break
    }
}
incr swapped $slew_swaps
puts $channel "swaps $swapped, kept for hold $held, SLVT $slvt_count of $cell_count"
write_db $target_odb

# Time the swapped database in a new session. Within this one the slack read after the swaps of the
# drivers of long nets was far from that of the same database read afresh (-922.6 against -6.4 ps at SS
# on run 025), so the figures of record come from the new session.
set ::env(ECO_VT_CHECK) $target_odb
set ::env(ECO_VT_SPEF) $spef
set check [exec [info nameofexecutable] -threads $::env(THREADS) -no_init -no_splash -exit $eco_vt_script 2>@ stderr]
unset ::env(ECO_VT_CHECK)
set figures [lsearch -all -inline [split $check \n] {eco_vt check: *}]
if {[llength $figures] != 3} {
    close $channel
    error "eco_vt: the check session gave [llength $figures] of its 3 figure lines"
}
foreach line $figures {
    puts $channel [string range $line 14 end]
    puts [string range $line 14 end]
}
close $channel
