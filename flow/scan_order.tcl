# Scan chain order by clock leaf
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the next flop's SI, or to the chain's scan_out
proc next_on_chain {net output} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [$net getBTerms] $output] >= 0} {
                return end
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

# Remove buffers and inverters that drive nothing any more, and those behind them
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        [lindex [$net getITerms] 0] disconnect
        foreach iterm [$driver getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# Keep each chain's flops, and put the flops of one clock leaf next to each other, the leaves in the order
# of their flops' mean place on the chain. Neighbours on one leaf see almost no skew, so their shift paths
# need no hold buffers. Stitched by place alone, neighbours often hung on different leaves of a tree
# that is not yet balanced, and hold repair had to mend about 6,000 shift paths.
set removed 0
set renamed 0
set links 0
set scan_window 12
for {set k 0} {$k < 16} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    set net [$input getNet]
    set chain {}
    while {1} {
        set next [next_on_chain $net $output]
        if {$next eq "end" && [llength $chain]} break
        if {$next eq "" || $next eq "end" || [llength $chain] > 100000} {
            error "scan order: chain $k breaks after [llength $chain] flops"
        }
        lappend chain $next
        set net [[$next findITerm QN] getNet]
    }

    set sums {}
    set counts {}
    set index 0
    foreach inst $chain {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict incr counts $leaf
        dict set sums $leaf [expr {([dict exists $sums $leaf] ? [dict get $sums $leaf] : 0) + $index}]
        incr index
    }
    set keyed {}
    set index 0
    foreach inst $chain {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lappend keyed [list [expr {double([dict get $sums $leaf]) / [dict get $counts $leaf]}] $leaf $index $inst]
        incr index
    }
    set keyed [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]]

    # Within each run of scan_window leaves in that order, put the leaves in the order of their clock
    # arrival at the fast corner, latest first. A shift path between two leaves then needs no hold
    # buffer unless the next leaf's clock comes later, which leaves one such step in each run instead of
    # about every other step, and the runs keep the chain local. Run 034's tree gave 3,934 steps between
    # leaves, and 1,417 of its hold buffers drove a scan input.
    set leaf_entries {}
    set leaf_order {}
    foreach entry $keyed {
        set leaf [lindex $entry 1]
        if {![dict exists $leaf_entries $leaf]} {
            lappend leaf_order $leaf
        }
        dict lappend leaf_entries $leaf $entry
    }
    set reordered {}
    for {set first 0} {$first < [llength $leaf_order]} {incr first $scan_window} {
        set run {}
        foreach leaf [lrange $leaf_order $first [expr {$first + $scan_window - 1}]] {
            set flop [lindex [dict get $leaf_entries $leaf] 0 3]
            set arrival [clock_arrival [sta::find_pin [$flop getName]/CLK] fast]
            if {$arrival eq ""} {
                error "scan order: no clock arrival at [$flop getName]/CLK"
            }
            lappend run [list $arrival $leaf]
        }
        foreach item [lsort -real -decreasing -index 0 $run] {
            lappend reordered {*}[dict get $leaf_entries [lindex $item 1]]
        }
    }
    set keyed $reordered

    # Stitch again in the new order, and remove the buffers that served only the old order
    set old_nets {}
    foreach inst $chain {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    lappend old_nets [$output getNet]
    $output disconnect
    set net [$input getNet]
    set previous_leaf ""
    foreach entry $keyed {
        lassign $entry - leaf - inst
        [$inst findITerm SI] connect $net
        if {$leaf ne $previous_leaf} {
            incr links
            set previous_leaf $leaf
        }
        set net [[$inst findITerm QN] getNet]
    }
    $output connect $net
    foreach old [lsort -unique $old_nets] {
        incr removed [remove_unloaded $old]
    }

    # Rename the port's old net where its buffers still feed logic. Placement may hang functional loads
    # on it, and a net that keeps the port's name is written as a second driver of the port, which also
    # cut those loads from their flop in the written netlist (run 017, chains 11, 12 and 15).
    set stale [$block findNet [$output getName]]
    if {$stale ne "NULL" && $stale ne [$output getNet]} {
        $stale rename "scan_chain_${k}_end"
        incr renamed
    }
}
puts "scan order: chains ordered by clock leaf, $links links between leaves, $removed buffers removed, $renamed old port nets renamed"
