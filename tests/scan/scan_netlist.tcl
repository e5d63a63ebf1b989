# Scan netlist and chain list
set out $::env(SCAN_OUT)
file mkdir $out
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
proc chain_next {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set parity [expr {($inversions + [string match INV* $master]) % 2}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_next [$output getNet] $parity]
                }
            }
        }
    }
    return $found
}

# Find the clock port behind a flop's clock pin, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set net NULL
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return none
}

# Trace every chain from its scan_in port to its scan_out port
set chain_count 16
set visited {}
set chains {}
set list [open $out/chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan_netlist: scan_in\[$k\] is missing or unconnected"
    }
    set net [$input getNet]
    set inversions 0
    set flops {}
    while {1} {
        set found [chain_next $net $inversions]
        if {[llength $found] != 1} {
            set names [lmap entry $found {[lindex $entry 1] getName}]
            error "scan_netlist: chain $k reaches [llength $found] scan inputs or ports after [llength $flops] flops ([join $names {, }])"
        }
        lassign [lindex $found 0] kind object inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$k\]"} {
                error "scan_netlist: chain $k ends at [$object getName]"
            }
            break
        }
        if {[dict exists $visited $object]} {
            error "scan_netlist: chain $k meets [$object getName] a second time"
        }
        dict set visited $object $k
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_netlist: chain $k stops at [$object getName], whose QN is open"
        }
    }
    set clocks [lsort -unique [lmap inst $flops {clock_root $inst}]]
    puts [format "scan_netlist: chain %2d on %-4s %5d flops, %d further inversions" \
        $k [join $clocks ,] [llength $flops] $inversions]
    puts $list "$k [llength $flops] $inversions"
    lappend chains $flops
}
close $list

# Cut the link into the middle flop of one chain, for the fault check. This and the removal of
# physical cells below change the design in memory only, and the database file is never written.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
    set flops [lindex $chains $::env(SCAN_CUT)]
    set position [expr {[llength $flops] / 2}]
    set inst [lindex $flops $position]
    [$inst findITerm SI] disconnect
    puts "scan_netlist: cut chain $::env(SCAN_CUT) at flop $position of [llength $flops], [$inst getName], whose SI is now open"
}

# Leave out taps, fill and decap, which have no signal pins and no model
set physical 0
foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        odb::dbInst_destroy $inst
        incr physical
    }
}
puts "scan_netlist: left $physical cells without signal pins out of the netlist"

# Report a net that bears a port's name but is not on that port, because Verilog joins the two by name
foreach bterm [$block getBTerms] {
    set namesake [$block findNet [$bterm getName]]
    if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
        puts "scan_netlist: name clash, net [$namesake getName] is not on port [$bterm getName] (whose net is\
 [[$bterm getNet] getName]), but the netlist joins them"
    }
}

# Write the netlist without supplies
write_verilog $out/netlist.v
puts "scan_netlist: wrote $out/netlist.v and $out/chains.txt"
