# Floorplan and scan targets on the placed database
set failures 0

proc result {name passed figure} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "check_floorplan: %-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

if {[catch {read_db $::env(CI_ODB)} message]} {
    result read 0 "cannot read $::env(CI_ODB): $message"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $::env(CI_ODB)"

# Check the outline and the starting utilization
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($die_ratio - 1.5) < 0.001 && abs($core_ratio - 1.5) < 0.001}] \
    [format "die %.2f x %.2f um (%.4f), core %.2f x %.2f um (%.4f), target 3:2" \
        [um [$die dx]] [um [$die dy]] $die_ratio [um [$core dx]] [um [$core dy]] $core_ratio]

set macros {}
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
if {$property eq "NULL"} {
    result utilization 0 "the database does not record the cell area that sized the core"
} else {
    set cell_area [$property getValue]
    set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    result utilization [expr {abs($utilization - 56.0) <= 1.0}] [format "%.2f%% at the start (cells %.0f, taps %.0f, macros %.0f um2), target 56 +- 1" \
        $utilization $cell_area $tap_area $macro_area]
}

# Check that every pin lies on its interface's edge, and the interfaces' order along it from the data flow
set interfaces {
    south {rp0 {rp0_*} clock {clk rst_n} rp1 {rp1_*}}
    north {fab0 {fab0_*} fab1 {fab1_*} axi {axi_*}}
    west {test {scan_* test_mode} page {prq_* prs_*} ahb {hclk ahb_*}}
}
set misplaced {}
set unknown {}
set spans {}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {edge groups} $interfaces {
        dict for {group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set wanted $edge
                    set wanted_group $group
                }
            }
        }
    }
    if {$wanted eq ""} {
        lappend unknown $name
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    set found ""
    if {[$box yMin] == [$die yMin]} { set found south }
    if {[$box yMax] == [$die yMax]} { set found north }
    if {[$box xMin] == [$die xMin]} { set found west }
    if {[$box xMax] == [$die xMax]} { set found east }
    if {$found ne $wanted} {
        lappend misplaced "$name on [expr {$found eq "" ? "no edge" : $found}]"
    } elseif {[$layer getName] ni {M4 M5 M6}} {
        lappend misplaced "$name on [$layer getName]"
    }
    set position [expr {$wanted eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $spans $wanted_group]} {
        lassign [dict get $spans $wanted_group] low high
        dict set spans $wanted_group [list [expr {min($low, $position)}] [expr {max($high, $position)}]]
    } else {
        dict set spans $wanted_group [list $position $position]
    }
    incr pin_count
}
result pin_edges [expr {$pin_count && ![llength $misplaced] && ![llength $unknown]}] \
    "$pin_count pins on their edges, [llength $misplaced] misplaced [lrange $misplaced 0 2], [llength $unknown] of no interface [lrange $unknown 0 2]"

set order_faults {}
dict for {edge groups} $interfaces {
    set previous ""
    foreach group [dict keys $groups] {
        if {![dict exists $spans $group]} {
            lappend order_faults "no $group pins"
        } elseif {$previous ne "" && [dict exists $spans $previous]
                && [lindex [dict get $spans $previous] 1] >= [lindex [dict get $spans $group] 0]} {
            lappend order_faults "$previous not before $group on $edge"
        }
        set previous $group
    }
}
result pin_order [expr {![llength $order_faults]}] [expr {[llength $order_faults] ? [join $order_faults {, }] :
    "rp0, clock, rp1 west to east on south; fab0, fab1, axi west to east on north; test, page, ahb south to north on west"}]

# Find the macros by master and hierarchy
set iotlb {}
set walk_cache {}
set descriptor {}
set orientation_faults {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend orientation_faults "$name in [$inst getOrient]"
    }
    if {$master eq "fakeram7_128x64" && [regexp {(\d+)\][^\[]*way\[(\d)\]\.u_(tag|data)\.} $name -> bank way kind]} {
        dict set iotlb $bank $way $kind $inst
    } elseif {$master in {fakeram7_256x34 fakeram_256x64} && [regexp {way\[(\d)\]\.u_(tag|data)\.} $name -> way kind]} {
        dict set walk_cache $way $kind $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend descriptor $inst
    }
}
set known [expr {[dict size $iotlb] == 4 && [dict size $walk_cache] == 2 && [llength $descriptor] == 1}]
foreach bank [dict keys $iotlb] {
    foreach way {0 1} {
        foreach kind {tag data} {
            if {![dict exists $iotlb $bank $way $kind]} {
                set known 0
            }
        }
    }
}
result macros [expr {[llength $macros] == 21 && $known}] \
    "[llength $macros] macros, [dict size $iotlb] IOTLB banks, [dict size $walk_cache] walk cache ways, [llength $descriptor] descriptor store"
result orientation [expr {![llength $orientation_faults] && [llength $macros]}] \
    "[expr {[llength $orientation_faults] ? [join $orientation_faults {, }] : "all in R0 or MY"}]"

# Check the arrangement: way 0 in MY facing way 1 in R0 across a channel, tag above data
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site [expr {round(0.054 * $micron)}]
set arrangement_faults {}
set iotlb_box {}
if {$known} {
    dict for {bank ways} $iotlb {
        lassign [box_of [dict get $ways 0 data]] x0 y0 x1 y1
        lassign [box_of [dict get $ways 1 data]] u0 v0 u1 v1
        lassign [box_of [dict get $ways 0 tag]] tx0 ty0 tx1 ty1
        lassign [box_of [dict get $ways 1 tag]] sx0 sy0 sx1 sy1
        if {[[dict get $ways 0 data] getOrient] ne "MY" || [[dict get $ways 0 tag] getOrient] ne "MY"
                || [[dict get $ways 1 data] getOrient] ne "R0" || [[dict get $ways 1 tag] getOrient] ne "R0"} {
            lappend arrangement_faults "bank $bank not way 0 in MY and way 1 in R0"
        }
        set channel [um [expr {$u0 - $x1}]]
        if {$channel < 10.0 || $channel > 10.1} {
            lappend arrangement_faults "bank $bank channel [format %.3f $channel] um"
        }
        if {$ty0 < $y1 || $sy0 < $v1 || $tx0 != $x0 || $sx0 != $u0} {
            lappend arrangement_faults "bank $bank tags not above data"
        }
        foreach inst [list [dict get $ways 0 data] [dict get $ways 0 tag] [dict get $ways 1 data] [dict get $ways 1 tag]] {
            set iotlb_box [expr {[llength $iotlb_box] ? [list [expr {min([lindex $iotlb_box 0], [lindex [box_of $inst] 0])}] \
                [expr {min([lindex $iotlb_box 1], [lindex [box_of $inst] 1])}] [expr {max([lindex $iotlb_box 2], [lindex [box_of $inst] 2])}] \
                [expr {max([lindex $iotlb_box 3], [lindex [box_of $inst] 3])}]] : [box_of $inst]}]
        }
    }
    lassign $iotlb_box ix0 iy0 ix1 iy1
    if {[$core xMax] - $ix1 >= $site || $iy0 != [$core yMin]} {
        lappend arrangement_faults "IOTLB block not flush with the east and south core edges"
    }
    if {abs([um [expr {$ix1 - $ix0}]] - 86.88) > 0.2 || abs([um [expr {$iy1 - $iy0}]] - 92.88) > 0.01} {
        lappend arrangement_faults "IOTLB block [format %.2f [um [expr {$ix1 - $ix0}]]] by [format %.2f [um [expr {$iy1 - $iy0}]]] um, not two by two groups"
    }
    set wc_box {}
    dict for {way kinds} $walk_cache {
        lassign [box_of [dict get $kinds data]] x0 y0 x1 y1
        lassign [box_of [dict get $kinds tag]] u0 v0 u1 v1
        if {[[dict get $kinds data] getOrient] ne "MY" || [[dict get $kinds tag] getOrient] ne "R0"} {
            lappend arrangement_faults "walk cache way $way not data in MY and tag in R0"
        }
        set channel [um [expr {$u0 - $x1}]]
        if {$channel < 8.0 || $channel > 8.1} {
            lappend arrangement_faults "walk cache way $way channel [format %.3f $channel] um"
        }
        if {$y0 < $iy1} {
            lappend arrangement_faults "walk cache way $way not above the IOTLB block"
        }
        foreach corner [list $x0 $y0 $u1 $v1] index {0 1 2 3} {
            if {[llength $wc_box] < 4} {
                lappend wc_box $corner
            } else {
                lset wc_box $index [expr {$index < 2 ? min([lindex $wc_box $index], $corner) : max([lindex $wc_box $index], $corner)}]
            }
        }
    }
    lassign $wc_box wx0 wy0 wx1 wy1
    if {[$core xMax] - $wx1 >= $site || [$core yMax] - $wy1 > round(2.16 * $micron)} {
        lappend arrangement_faults "walk cache not in the north-east corner"
    }
    set store [lindex $descriptor 0]
    set inset [um [expr {[lindex [box_of $store] 0] - [$core xMin]}]]
    if {[$store getOrient] ne "R0" || $inset < 20.0 || $inset > 30.0} {
        lappend arrangement_faults "descriptor store [$store getOrient] at [format %.2f $inset] um from the west edge"
    }
}
if {!$known} {
    lappend arrangement_faults "macros not recognized"
}
result arrangement [expr {![llength $arrangement_faults]}] [expr {[llength $arrangement_faults] ? [join $arrangement_faults {, }] :
    "IOTLB 2 x 2 in the south-east, walk cache pairs in the north-east, descriptor store [format %.2f $inset] um in"}]

# Check the macro grids: manufacturing grid, and the M4 track grid for the pins
set grid [$tech getManufacturingGrid]
set m4_tracks [$block findTrackGrid [$tech findLayer M4]]
set grid_faults {}
foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend grid_faults "[plain [$inst getName]] off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[lsearch -exact -integer -sorted [$m4_tracks getGridY] [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
            lappend grid_faults "[plain [$inst getName]] pins off the M4 tracks"
        }
        break
    }
}
result macro_grid [expr {![llength $grid_faults] && [llength $macros]}] \
    "[expr {[llength $grid_faults] ? [join [lrange $grid_faults 0 2] {, }] : "all on the manufacturing grid with pins on M4 tracks"}]"

# Check the keep-outs: no cell in a macro's halo, soft blockages only off the pin channels, rows in every channel
set halo_x [expr {round(1.08 * $micron)}]
set halo_y [expr {round(1.08 * $micron)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
                && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            incr intruders
            break
        }
    }
}
set channels {}
if {$known} {
    dict for {bank ways} $iotlb {
        foreach kind {data tag} {
            lappend channels [list [lindex [box_of [dict get $ways 0 $kind]] 2] [lindex [box_of [dict get $ways 0 $kind]] 1] \
                [lindex [box_of [dict get $ways 1 $kind]] 0] [lindex [box_of [dict get $ways 1 $kind]] 3]]
        }
    }
    dict for {way kinds} $walk_cache {
        lappend channels [list [lindex [box_of [dict get $kinds data]] 2] [lindex [box_of [dict get $kinds data]] 1] \
            [lindex [box_of [dict get $kinds tag]] 0] [lindex [box_of [dict get $kinds tag]] 3]]
    }
}
# A soft blockage may stand in the gap between the IOTLB block and the walk cache, or on a seam where two
# macros stand back to back, never over a pin channel. A hard blockage may stand only in the gap between two
# stacked macros of one column, within their width.
set blockage_faults {}
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set place "([format %.2f [um [$box xMin]]], [format %.2f [um [$box yMin]]])"
    if {![$blockage isSoft]} {
        set in_stack_gap 0
        foreach lower $macros {
            foreach upper $macros {
                set a [$lower getBBox]
                set b [$upper getBBox]
                if {$lower ne $upper && [$a xMin] == [$b xMin] && [$a xMax] == [$b xMax] && [$b yMin] > [$a yMax]
                        && [$box xMin] >= [$a xMin] && [$box xMax] <= [$a xMax]
                        && [$box yMin] >= [$a yMax] && [$box yMax] <= [$b yMin]} {
                    set in_stack_gap 1
                }
            }
        }
        if {$in_stack_gap} {
            incr hard
        } else {
            lappend blockage_faults "a hard blockage at $place"
        }
        continue
    }
    incr soft
    set over_channel 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set over_channel 1
        }
    }
    set in_gap [expr {$known && [$box yMin] >= $iy1 && [$box yMax] <= $wy0}]
    set on_seam 0
    foreach left $macros {
        foreach right $macros {
            set a [$left getBBox]
            set b [$right getBBox]
            if {$left ne $right && [$b xMin] - [$a xMax] >= 0 && [$b xMin] - [$a xMax] < $site
                    && [$box xMin] >= [$a xMax] - $halo_x && [$box xMax] <= [$b xMin] + $halo_x} {
                set on_seam 1
            }
        }
    }
    if {$over_channel} {
        lappend blockage_faults "a soft blockage over a pin channel at $place"
    } elseif {!$in_gap && !$on_seam} {
        lappend blockage_faults "a soft blockage at $place on neither a seam nor the gap mouth"
    }
}
set closed {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set sites 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr sites
        }
    }
    if {!$sites} {
        lappend closed "([um $x0], [um $y0])"
    }
}
result keep_outs [expr {!$intruders && ![llength $blockage_faults] && ![llength $closed] && [llength $channels] == 10}] \
    "$intruders cells in macro halos, $soft soft and $hard hard blockages [expr {[llength $blockage_faults] ? "([join $blockage_faults {, }])" : "off the channels"}],\
 [llength $channels] pin channels, [llength $closed] without rows"

# Check the routing layers: nothing above M7 in the technology or the design, signals from M2 up
set layer_faults {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
        lappend layer_faults "technology has [$layer getName]"
    }
    if {[$layer getName] in {M8 M9 V7 V8 V9 Pad}} {
        lappend layer_faults "technology has [$layer getName]"
    }
}
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
if {$lowest != 2 || $highest != 7} {
    lappend layer_faults "signal layers set to levels $lowest to $highest"
}
set m1_wire 0
set m1_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend layer_faults "supply wire on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set net_m1 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > 7} {
                lappend layer_faults "[$net getName] on [[$shape getTechLayer] getName]"
            } elseif {$level == 1} {
                set net_m1 [expr {$net_m1 + max([$shape getDX], [$shape getDY])}]
            }
        }
    }
    set m1_wire [expr {$m1_wire + $net_m1}]
    if {$net_m1 > $micron} {
        lappend m1_nets "[$net getName] [format %.1f [um $net_m1]] um"
    }
}
# M1 serves only as pin access, so a few tenths of a micron a net and never more than 1 um on one net
if {$m1_wire > 0.5 * $micron * [llength [$block getNets]]} {
    lappend layer_faults "[format %.1f [um $m1_wire]] um of signal wire on M1"
}
if {[llength $m1_nets]} {
    lappend layer_faults "[llength $m1_nets] nets over 1 um on M1 ([join [lrange $m1_nets 0 2] {, }])"
}
result routing_layers [expr {![llength $layer_faults]}] \
    "[expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 3] {, }] : "signals on M2 to M7, no layer above M7, [format %.1f [um $m1_wire]] um on M1"}]"

# Trace each chain from scan_in to scan_out
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next NULL
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Follow a net through buffers and inverters that placement added, to the next flop's SI or to scan_out
proc chain_step {net output} {
    set next ""
    set ended 0
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [$net getBTerms] $output] >= 0} {
                set ended 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        if {$next ne "" || $ended} break
        set nets $further
    }
    return [list $next $ended]
}

set sync_pattern {(^|\.)u_[^.]*sync[^.]*\.stage[12]_q}
set chained {}
set lengths {}
set chain_faults {}
for {set k 0} {$k < 16} {incr k} {
    set input [$block findBTerm "scan_in\[$k\]"]
    set output [$block findBTerm "scan_out\[$k\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} {
        lappend chain_faults "chain $k has no ports"
        lappend lengths 0
        continue
    }
    set net [$input getNet]
    set length 0
    set roots {}
    set last ""
    while {1} {
        lassign [chain_step $net $output] next ended
        if {$ended && $length} break
        if {$next eq "" || [dict exists $chained $next]} {
            lappend chain_faults "chain $k breaks after $length flops"
            break
        }
        dict set chained $next $k
        incr length
        set last $next
        lappend roots [clock_root [$next findITerm CLK]]
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $k breaks after $length flops"
            break
        }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1 || [lindex $roots 0] ni {clk hclk}} {
        lappend chain_faults "chain $k clocked by [join $roots {, }]"
    }
    if {$last ne "" && [regexp $sync_pattern [plain [$last getName]]]} {
        lappend chain_faults "chain $k ends on [plain [$last getName]]"
    }
    lappend lengths $length
    dict set domains $k [lindex $roots 0]
}

# Every flop but a synchronizer stage must be on a chain
set left_out 0
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    incr flops
    if {[dict exists $chained $inst]} {
        if {[regexp $sync_pattern [plain [$inst getName]]]} {
            lappend chain_faults "synchronizer stage [plain [$inst getName]] on chain [dict get $chained $inst]"
        }
    } elseif {![regexp $sync_pattern [plain [$inst getName]]]} {
        incr left_out
    }
}
if {$left_out} {
    lappend chain_faults "$left_out flops on no chain"
}

# Balance: within a domain the lengths differ by one at most, and the longest is within 10% of an even split
set total [::tcl::mathop::+ {*}$lengths]
set ideal [expr {int(ceil($total / 16.0))}]
set longest [::tcl::mathfunc::max {*}$lengths]
foreach domain {clk hclk} {
    set domain_lengths {}
    for {set k 0} {$k < 16} {incr k} {
        if {[dict exists $domains $k] && [dict get $domains $k] eq $domain} {
            lappend domain_lengths [lindex $lengths $k]
        }
    }
    if {[llength $domain_lengths] && [::tcl::mathfunc::max {*}$domain_lengths] - [::tcl::mathfunc::min {*}$domain_lengths] > 1} {
        lappend chain_faults "$domain chains from [::tcl::mathfunc::min {*}$domain_lengths] to [::tcl::mathfunc::max {*}$domain_lengths] flops"
    }
}
if {$longest > 1.1 * $ideal} {
    lappend chain_faults "longest chain $longest flops against an even $ideal"
}
set clk_chains [llength [lsearch -all [dict values $domains] clk]]
result scan_chains [expr {![llength $chain_faults] && $total}] \
    "16 chains of $total flops ($clk_chains on clk, [expr {16 - $clk_chains}] on hclk), lengths [lsort -integer -unique $lengths],\
 [expr {$flops - $total}] synchronizer flops off the chains[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 3] {; }]" : ""}]"

# Count placed cells, taps, fill and decap aside, and the SLVT share
set placed 0
set slvt 0
set tree 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [string match {DECAP*} [$master getName]] || [string match {FILLER*} [$master getName]]} continue
    incr placed
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match clkbuf_* [$inst getName]]} {
        incr tree
    }
}
set trial_file [file join [file dirname $::env(CI_ODB)] reports trial_cells.txt]
if {$tree} {
    set count $placed
    set source "this database, which has its clock tree"
} elseif {[file exists $trial_file]} {
    set channel [open $trial_file]
    set text [read $channel]
    close $channel
    if {[regexp {before the tree (\d+)} $text -> before] && [regexp {hold repair (\d+)} $text -> after] && $before == $placed} {
        set count $after
        set source "the trial tree and hold repair on this database"
    } else {
        set count ""
        set source "$trial_file is not from this database"
    }
} else {
    set count ""
    set source "no clock tree and no trial count ($trial_file)"
}

# Planned placed size and its margin, from the specification's Size section
set planned_cells 98000
set planned_margin 0.05
if {$count eq ""} {
    result placed_cells 0 "$placed placed before the tree; $source"
} else {
    result placed_cells [expr {abs($count - $planned_cells) <= $planned_margin * $planned_cells}] \
        [format "%d placed cells from %s, planned %d +- %.0f%%" $count $source $planned_cells [expr {100 * $planned_margin}]]
}
result slvt_share [expr {$placed && $slvt <= 0.25 * $placed}] \
    [format "%d of %d cells SLVT (%.1f%%), limit 25%%" $slvt $placed [expr {$placed ? 100.0 * $slvt / $placed : 0}]]

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
