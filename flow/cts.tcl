# Clock tree
set impl $::env(IMPL)
file mkdir $impl/reports
suppress_message STA 1212
suppress_message STA 1140
suppress_message ORD 2056

# Read both timing corners and the placed database
define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
    read_liberty -corner fast $lib
}
read_db $impl/5_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

# Time capture and shift paths in one session. Freeing the test controls lets hold repair see the
# shift paths, which sign-off times in the shift mode.
proc read_constraints {} {
    read_sdc $::env(SDC_FUNC)
    unset_case_analysis [get_ports {scan_en test_mode}]
}
read_constraints
set_dont_use $::env(DONT_USE)

# Estimate signal wires with the platform's average and clock wires on M5. The layer figures
# come from the database, where the grid stage set them.
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -layer M5

# Nets of the clock network, from the given nets through buffers and inverters, and through clock gates
# when asked
proc passes_clock {inst gates} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::passes $master]} {
        set cell [get_cells [$inst getName]]
        dict set ::passes $master [list [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}] \
            [get_property $cell is_clock_gate]]
    }
    lassign [dict get $::passes $master] buffer gate
    return [expr {$buffer || $gates && $gate}]
}
set passes {}

proc clock_nets {roots gates} {
    set found {}
    set pending $roots
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $found $net]} continue
        dict set found $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![passes_clock [$iterm getInst] $gates]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

set clock_roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_roots [[$block findBTerm [get_full_name $source]] getNet]
    }
}

# Remove buffers that placement put on the clock nets, so that the tree builder sees every sink
set placed_buffers {}
foreach net [clock_nets $clock_roots 1] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [get_property [get_cells [[$driver getInst] getName]] is_buffer]} {
        lappend placed_buffers [[$driver getInst] getName]
    }
}
puts "cts: removing [llength $placed_buffers] buffers from the clock nets"
if {[llength $placed_buffers]} {
    remove_buffers {*}$placed_buffers
}

# Take the macro clock pins off the clock net. The tree builder would give them a tree of their own and
# clock them well before their registers.
set macros [get_cells -hierarchical -filter "is_memory"]
set macro_clocks {}
foreach pin [get_pins -of_objects $macros -filter "name == clk"] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
}
puts "cts: [dict size $macro_clocks] macro clock pins taken off the clock net"

# Build the trees of clk and hclk with SLVT buffers, with the clock gates as ordinary sinks. With insertion
# delay on, the tree builder gives the gates a shallow tree of their own and delays the registers to the
# slowest gated subtree, which checked the gate enables about 240 ps ahead of the register mean. The
# tree's buffers are SLVT because insertion delay and skew scale with the buffer delay: with LVT buffers
# run 033's routed tree reached 540 ps at the latest register at SS and spread the registers over
# 200 ps. They are about 2% of the cells, against the SLVT share of at most 25%.
# The tree builder puts no dummy loads at the leaves: on run 034 they were 1,574 cells (556 buffers and
# 1,018 inverters), 1.5% of the placed cells, to even out the leaf buffers' loads under a register skew
# that the gated subtrees set (126.2 ps at SS).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells $tree_buffers]
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf BUFx12_ASAP7_75t_SL \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -no_insertion_delay \
    -dont_use_dummy_load
report_cts -out_file $impl/reports/6_cts_tree.txt

# Bring back the tree buffers that the tree builder moved off the macros to a far edge. Its buffer for the
# lookup keys of IOTLB bank 1 stood 48 um west of its 16 registers in the channel east of the bank, and the
# global routes of run 025 took that leaf over the macros to a slew of 352 ps and a hold miss of 108 ps at
# FF. Each buffer more than 10 um outside the box of its loads goes to their centre, and the repair stage
# legalizes it there.
set returned 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set x0 {}
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [$iterm getAvgXY] - x y
        if {$x0 eq ""} {
            lassign [list $x $y $x $y] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} continue
    lassign [$inst getLocation] x y
    set outside [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$outside <= 10 * $micron} continue
    set box [$inst getBBox]
    $inst setLocation [expr {round($sum_x / $count - [$box getDX] / 2)}] [expr {round($sum_y / $count - [$box getDY] / 2)}]
    incr returned
}
puts "cts: $returned tree buffers moved back to the centre of their loads"

# Drive each clock from a strong buffer at its pin. The port's own driver is weak and would
# carry the whole wire to the root of the tree.
set core [$block getCoreArea]
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($micron)}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between the early and the late edge, in ps
proc clock_arrival {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ $scene \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# Mean clock arrival of the registers on some clock nets at the slow corner, in ps
proc sink_mean {nets} {
    set total 0.0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [passes_clock $inst 1] || [[$inst getMaster] isBlock]} continue
            set time [clock_arrival [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slow]
            if {$time ne ""} {
                set total [expr {$total + $time}]
                incr count
            }
        }
    }
    if {!$count} {
        return ""
    }
    return [expr {$total / $count}]
}

# Lift each clock gate above its leaf by the delay from its clock pin to its registers, less 20 ps, in tree
# stages of about 40 ps, so that the gated registers come nearer the ungated ones. The lift stops at four
# stages because a higher net spans more of the die, and its wire to the gate would slow the trunk. With a
# limit of two, the pipes' stage R and T registers (880 flops behind four gates) arrived 120 to 160 ps after
# the ungated mean.
sta::find_timing
set lifts {}
foreach gate [get_cells -hierarchical -filter "is_clock_gate"] {
    set inst [sta::sta_to_db_inst $gate]
    set clock_pin [$inst findITerm CLK]
    set gate_time [clock_arrival [sta::find_pin [$inst getName]/CLK] slow]
    set gated_time [sink_mean [clock_nets [list [[$inst findITerm GCLK] getNet]] 1]]
    if {$gate_time eq "" || $gated_time eq ""} continue
    set stages [expr {min(4, int(round(($gated_time - $gate_time - 20.0) / 40.0)))}]
    set feed [$clock_pin getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    if {$feed ne [$clock_pin getNet]} {
        dict set lifts $clock_pin $feed
    }
}
dict for {clock_pin feed} $lifts {
    $clock_pin disconnect
    $clock_pin connect $feed
}
estimate_parasitics -placement
puts "cts: [dict size $lifts] clock gates lifted above their leaves"

# Clock each macro from its own buffer at its pin, fed from the tree above the leaf that clocks most of the
# registers driving the macro's inputs. The feed is the lowest ungated net that the clock reaches at least
# 70 ps before those registers' mean, so that with the buffer and its wire (about 30 ps) the macro leads
# them by about 40 ps. A macro clock pin is a heavy load (25 fF), which would slow a tree net and every
# register below it if hung on the net directly. A fixed climb of two stages left the data macros 10 ps
# behind their registers, because their leaves sit behind the tree's delay buffers.
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
sta::find_timing
set hookups {}
set index 0
dict for {iterm root} $macro_clocks {
    set macro_name [[$iterm getInst] getName]
    set inputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == input && name != clk"]
    set registers {}
    set leaves {}
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {[$start is_top_level_port]} continue
        set net [[sta::sta_to_db_pin $start] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend registers $start
        dict incr leaves $net
    }
    if {![llength $registers]} {
        error "cts: no register drives $macro_name"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]

    # Climb from the leaf, past any clock gate, until the feed is early enough
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [clock_arrival $register slow]}]
    }
    set wanted [expr {$total / [llength $registers] - 70.0}]
    set feed $leaf
    set stages 0
    set ungated [clock_nets [list $root] 0]
    while {$stages < 8} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL"} break
        set feed_time [clock_arrival [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
        if {[lsearch -exact $ungated $feed] >= 0 && $feed_time ne "" && $feed_time <= $wanted} break
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
                set input [$pin getNet]
            }
        }
        if {$input eq ""} break
        set feed $input
        incr stages
    }
    if {[lsearch -exact $ungated $feed] < 0} {
        error "cts: no ungated clock net above the registers of $macro_name"
    }

    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set macro_net [odb::dbNet_create $block macro_clock_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $macro_net
    $iterm connect $macro_net
    lassign [$iterm getAvgXY] - pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set hookups $iterm [list registers $registers feed $feed buffer $buffer]
    incr index
}

# Macro and register clock arrival of a hookup at the slow corner, in ps
proc macro_times {iterm hookup} {
    set macro_time [clock_arrival [sta::find_pin [[$iterm getInst] getName]/clk] slow]
    set total 0.0
    set registers [dict get $hookup registers]
    foreach register $registers {
        set total [expr {$total + [clock_arrival $register slow]}]
    }
    return [list $macro_time [expr {$total / [llength $registers]}]]
}

# Move the feed of a macro that leads its registers by less than 30 ps one stage up, because the wire
# from the feed to a distant macro's buffer can take the lead that the climb allowed for. A stage is about
# 40 ps, so a move is kept only where it brings the lead nearer to 40 ps.
proc feed_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return [$pin getNet]
        }
    }
    return ""
}
proc hang {hookup net} {
    set input [[dict get $hookup buffer] findITerm A]
    $input disconnect
    $input connect $net
}
estimate_parasitics -placement
sta::find_timing
set moves {}
dict for {iterm hookup} $hookups {
    lassign [macro_times $iterm $hookup] macro_time register_time
    set lead [expr {$register_time - $macro_time}]
    set above [feed_above [dict get $hookup feed]]
    if {$lead >= 30 || $above eq ""} continue
    hang $hookup $above
    dict set moves $iterm [list $lead [dict get $hookup feed]]
    dict set hookups $iterm feed $above
}
estimate_parasitics -placement
sta::find_timing
set kept 0
dict for {iterm move} $moves {
    lassign $move old_lead old_feed
    lassign [macro_times $iterm [dict get $hookups $iterm]] macro_time register_time
    if {abs($register_time - $macro_time - 40.0) > abs($old_lead - 40.0)} {
        hang [dict get $hookups $iterm] $old_feed
        dict set hookups $iterm feed $old_feed
    } else {
        incr kept
    }
}
puts "cts: $kept of [dict size $moves] late macros moved one stage up"
estimate_parasitics -placement
sta::find_timing

# Upsize the tree stages that the lifted gates and the macro buffers slowed. Those loads sit on BUFx12
# trunk nets, which then took 77 to 89 ps a stage against 36 to 41 ps on unloaded branches of the same
# depth (run 020's tree).
set upsized 0
foreach net [clock_nets $clock_roots 1] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} continue
    set input_time [clock_arrival [sta::find_pin [$inst getName]/A] slow]
    set output_time [clock_arrival [sta::find_pin [$inst getName]/Y] slow]
    if {$input_time ne "" && $output_time ne "" && $output_time - $input_time > 45.0} {
        replace_cell [get_cells [$inst getName]] BUFx24_ASAP7_75t_SL
        incr upsized
    }
}
estimate_parasitics -placement
sta::find_timing
puts "cts: $upsized slow tree stages upsized to BUFx24"

# Report each macro's lead over its registers at the slow corner
set channel [open $impl/reports/6_cts_macros.txt w]
puts $channel [format "%-56s %-28s %9s %13s %8s" macro "feed net" "macro ps" "registers ps" "lead ps"]
set outside 0
dict for {iterm hookup} $hookups {
    lassign [macro_times $iterm $hookup] macro_time register_time
    set lead [expr {$register_time - $macro_time}]
    if {$lead < 30 || $lead > 50} {
        incr outside
    }
    puts $channel [format "%-56s %-28s %9.1f %13.1f %8.1f" [[$iterm getInst] getName] [[dict get $hookup feed] getName] \
        $macro_time $register_time $lead]
}
close $channel
puts "cts: [dict size $hookups] macros hung on the register tree, $outside outside a lead of 30 to 50 ps"

# Give the trunk nets ahead of the clock gates double spacing. Double width is not used because the kit's
# width tables allow only odd multiples of 1, 5, 9 and more tracks, and the deck refuses even multiples on
# M4 to M7. The nets behind the gates keep the default rule: on run 031's tree, with the rule on all 942
# trunk nets (894 of them behind gates), a few global-route cells in the pending buffer's gate clusters and
# the walk cache's macro channels took about 200 tracks of overflow each, and the global routes read -170.6
# ps at SS before their repair; with the rule on the 48 nets ahead of the gates alone, -95.7 ps.
set widths {}
set spacings {}
foreach layer {M2 M3 M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer]
    lappend widths $layer [expr {[$tech_layer getWidth] / double($micron)}]
    lappend spacings $layer [expr {2 * [$tech_layer getSpacing] / double($micron)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set leaves 0
foreach net [clock_nets $clock_roots 0] {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![passes_clock [$iterm getInst] 1] && ![[[$iterm getInst] getMaster] isBlock]} {
            set leaf 1
            break
        }
    }
    if {$leaf} {
        incr leaves
    } else {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "cts: clock_trunk rule on $trunks trunk nets ahead of the gates, $leaves leaf nets there left on the default rule"

# Order the scan chains by clock leaf
source flow/scan_order.tcl

# Connect the supplies of the tree's buffers
global_connect
write_db $impl/6_1_tree.odb
