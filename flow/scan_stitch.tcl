# Scan chains by location
set block [ord::get_db_block]
set chain_count 16

# Sort the scan flops by the clock that reaches them
set domains {}
foreach clock {clk hclk} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    dict set domains $clock $flops
}
set total 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr total
    }
}
set clk_count [llength [dict get $domains clk]]
set hclk_count [llength [dict get $domains hclk]]
if {$clk_count + $hclk_count != $total} {
    error "scan: $total scan flops, but $clk_count on clk and $hclk_count on hclk"
}

# Share the chains out by flop count, the hclk chains taking the highest indices
set hclk_chains [expr {max(1, round(double($chain_count) * $hclk_count / $total))}]
set clk_chains [expr {$chain_count - $hclk_chains}]
puts "scan: $clk_count clk flops on $clk_chains chains, $hclk_count hclk flops on $hclk_chains chains"

# Cut a domain into horizontal bands of equal count, south to north, and run each band east along its
# lower half and back west along its upper half, so that both ends lie at the west edge near the scan pins
proc band_chains {flops count} {
    set placed {}
    foreach inst $flops {
        lappend placed [concat [$inst getLocation] $inst]
    }
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set size [llength $placed]
    for {set k 0} {$k < $count} {incr k} {
        set band [lrange $placed [expr {$k * $size / $count}] [expr {($k + 1) * $size / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set inward [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        set chain {}
        foreach entry [concat $outward $inward] {
            lappend chain [lindex $entry 2]
        }
        lappend chains $chain
    }
    return $chains
}
set chains [concat [band_chains [dict get $domains clk] $clk_chains] [band_chains [dict get $domains hclk] $hclk_chains]]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Remove a net's driver once the driver is all that is left on it, and go on to the net behind
proc remove_dangling {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set next [input_net $driver]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

# Stitch each chain from its scan_in pin to its scan_out pin
set tie_nets {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        error "scan: no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$k\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # Take scan_out off the tie that the RTL gave it
    set tie [$output getNet]
    lappend tie_nets $tie
    $output disconnect
    $output connect $net

    # Rename a tie net that keeps the port's name, since a written netlist would join it to the port
    if {$tie ne "NULL" && [$tie getName] eq [$output getName]} {
        $tie rename "scan_out_tie_$k"
    }
    puts [format "scan: chain %2d, %-4s %5d flops" $k [expr {$k < $clk_chains ? "clk" : "hclk"}] [llength $chain]]
}

# Remove the tie buffers and the tie cell that drove scan_out
set removed 0
foreach net [lsort -unique $tie_nets] {
    incr removed [remove_dangling $net]
}
puts "scan: removed $removed tie cells and buffers"
