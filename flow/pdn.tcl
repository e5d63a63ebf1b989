# Power grid
set impl $::env(IMPL)
suppress_message STA 1212
foreach lib $::env(LIBS_TYPICAL) {
    read_liberty $lib
}
# Build on the floorplan, or on a later database named by PDN_ODB to judge a grid change on its placement
read_db [expr {[info exists ::env(PDN_ODB)] ? $::env(PDN_ODB) : "$impl/2_floorplan.odb"}]
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Give the layers the platform's resistances, which the grid analysis and sign-off read from the database.
# The figures are in the Liberty units (kilohm and femtofarad a micron), so they follow read_liberty.
foreach {layer resistance capacitance} {
    M1 7.04175E-02 1e-10
    M2 4.62311E-02 1.84542E-01
    M3 3.63251E-02 1.53955E-01
    M4 2.03083E-02 1.89434E-01
    M5 1.93005E-02 1.71593E-01
    M6 1.18619E-02 1.76146E-01
    M7 1.25311E-02 1.47030E-01
} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03} {
    set_layer_rc -via $via -resistance $resistance
}

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Remove the grid and its pins that a later database holds
pdngen -ripup

# Lay the followpin rails and the M5 pairs that join them
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 4.32 -offset 1.08 -snap_to_grid

# Centre a group of five VDD and five VSS straps on each pad row on M6 and on each pad column on M7, VDD on
# the south and west halves. The straps are 0.288 um wide because only that width has the kit's bar vias
# from M7 to M6, and pdngen drops a strap that stands less than 0.16 um from its neighbour.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
set pad_pitch 20.0
set pad_size 16.0
set strap_width 0.288
set strap_pitch 0.448

# Find the outer pad rows and columns of the array that scripts/pad_sources.py writes
proc pad_span {length} {
    set last [expr {$::first_pad + $::pad_pitch * floor(($length - $::pad_size / 2 - $::first_pad) / $::pad_pitch)}]
    return [list $::first_pad $last]
}
set first_pad 10.0
set die [$block getDieArea]
lassign [pad_span [expr {double([$die dx]) / $micron}]] first_column last_column
lassign [pad_span [expr {double([$die dy]) / $micron}]] first_row last_row

set m6_groups {}
proc add_group {layer centre origin pitch pairs args} {
    if {$layer eq "M6"} {
        lappend ::m6_groups [list $centre $pairs [expr {"-number_of_straps" ni $args}]]
    }
    for {set k 0} {$k < $pairs} {incr k} {
        set offset [expr {$::strap_pitch * ($k + 0.5)}]
        add_pdn_stripe -grid core -layer $layer -width $::strap_width -pitch $pitch -nets VDD \
            -offset [expr {$centre - $offset - $origin}] {*}$args
        add_pdn_stripe -grid core -layer $layer -width $::strap_width -pitch $pitch -nets VSS \
            -offset [expr {$centre + $offset - $origin}] {*}$args
    }
}
add_group M6 $first_row $core_y0 $pad_pitch 5
add_group M7 $first_column $core_x0 $pad_pitch 5 -extend_to_boundary

# Add a group of three pairs midway between the outer pad rows or columns and each core edge that lies over
# half a pad pitch beyond them. The macros along the north and east edges would otherwise hang on the group
# of a single pad row or column, and a full group there takes the M7 straps past a quarter of the tracks.
set half_group [expr {4.5 * $strap_pitch + $strap_width / 2}]
set m6_edges {}
foreach {layer origin low high first last} [list M6 $core_y0 $core_y0 $core_y1 $first_row $last_row \
        M7 $core_x0 $core_x0 $core_x1 $first_column $last_column] {
    foreach {pad edge} [list $first $low $last $high] {
        if {abs($edge - $pad) - $half_group <= $pad_pitch / 2} continue
        set centre [expr {0.016 + 0.032 * round((($pad + $edge) / 2 - 0.016) / 0.032)}]
        set options [expr {$layer eq "M7" ? {-extend_to_boundary} : {}}]
        add_group $layer $centre $origin $pad_pitch 3 -number_of_straps 1 {*}$options
        if {$layer eq "M6"} {
            lappend m6_edges $centre
        }
        puts [format "pdn: an edge group on %s at %.3f um, %.2f um from the outer pad" $layer $centre [expr {abs($centre - $pad)}]]
    }
}

# Lay the M6 bands in full only where the macros of the east half draw their current, from the west edge of
# the macros that a band crosses, or over the strip east of the last pad column where it crosses none. With
# the pad rows' groups alone the east IOTLB column, which no pad column flanks, dropped 5.5% (run 020).
# There a band gets a group midway to the next pad row and, from the last pad column's M7 group east, two
# more at the quarter points. West of it a pad row keeps its two middle pairs. pdngen cannot end a stripe
# short of the core, so M6 obstructions over the bare parts cut the straps while it runs.
set m6 [[ord::get_db_tech] findLayer M6]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_x [expr {round(($last_column - $half_group - 0.5) * $micron)}]
set band_obstructions {}

proc macro_west {centre half {masters *} {from 0} {none ""}} {
    set low [expr {round(($centre - $half) * $::micron)}]
    set high [expr {round(($centre + $half) * $::micron)}]
    set west [expr {$none eq "" ? $::strip_x : $none}]
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [string match $masters [[$inst getMaster] getName]] &&
                [$box xMin] > max($::middle, $from) && [$box yMin] < $high && [$box yMax] > $low} {
            set west [expr {min($west, [$box xMin] - round(0.5 * $::micron))}]
        }
    }
    return $west
}

proc bare {west low high} {
    lappend ::band_obstructions [odb::dbObstruction_create $::block $::m6 [$::die xMin] \
        [expr {round($low * $::micron)}] $west [expr {round($high * $::micron)}]]
}

set band_half [expr {$half_group + 0.2}]
set iotlb_master fakeram7_128x64
set inner [expr {1.5 * $strap_pitch + $strap_width / 2 + 0.08}]
for {set centre [expr {$first_row - $pad_pitch / 4}]} {$centre <= $last_row + $pad_pitch / 4} \
        {set centre [expr {$centre + $pad_pitch / 4}]} {
    set phase [expr {fmod($centre - $first_row + $pad_pitch, $pad_pitch)}]
    set west [macro_west $centre $band_half]

    # Keep the pad row's two middle pairs west of its macros
    if {$phase == 0} {
        bare $west [expr {$centre - $band_half}] [expr {$centre - $inner}]
        bare $west [expr {$centre + $inner}] [expr {$centre + $band_half}]
        puts [format "pdn: M6 pad row at %.2f um in full east of x = %.2f um" $centre [expr {double($west) / $micron}]]
        continue
    }

    # Add the midway and quarter groups of a band that crosses macros. The quarter groups start at the west
    # edge of the last pad column's M7 group, over the IOTLB macros and over other macros east of it. Over
    # the rest of the walk cache M6 is the only horizontal layer that the clock and the walker's buses have
    # across the macros. With quarter groups there, the global route of run 024 took 72 extra iterations at
    # the north-east corner, where the clock trunk reaches the east data macro's buffer. Started at the pad
    # column before the last (x = 207.34 um), the quarter groups left M6 over the third IOTLB column nearly
    # full, and 57 of run 028's 62 router violations lay there: at the groups' west ends and at the east pin
    # edge of that column, whose nets climb to M6 to leave westward. Their gain there was 0.06 points of the
    # drop estimate (run 022, trials 4 and 6).
    if {$west == $strip_x} continue
    if {$phase != $pad_pitch / 2} {
        set none [expr {round([$core xMax] + $micron)}]
        set iotlb_west [macro_west $centre $band_half $::iotlb_master 0 $none]
        if {$iotlb_west != $none} {
            set iotlb_west [expr {max($iotlb_west, $strip_x)}]
        }
        set east_west [macro_west $centre $band_half * [expr {round($last_column * $micron)}] $none]
        if {$east_west != $none} {
            # Reach back over the last pad column's M7 group, which the pads feed
            set east_west [expr {min($east_west, $strip_x)}]
        }
        set west [expr {min($iotlb_west, $east_west)}]
        if {$west == $none} continue
    }
    add_group M6 $centre $core_y0 $pad_pitch 5 -number_of_straps 1
    bare $west [expr {$centre - $band_half}] [expr {$centre + $band_half}]
    puts [format "pdn: M6 group at %.2f um east of x = %.2f um" $centre [expr {double($west) / $micron}]]
}

# Trim the north edge group west of its macros
foreach centre $m6_edges {
    set edge_half [expr {2.5 * $strap_pitch + $strap_width / 2 + 0.2}]
    set west [macro_west $centre $edge_half]
    bare $west [expr {$centre - $edge_half}] [expr {$centre + $edge_half}]
    puts [format "pdn: M6 edge group at %.2f um east of x = %.2f um" $centre [expr {double($west) / $micron}]]
}

# Thin the M6 groups where they cross an east-facing macro pin edge: from 1.5 um inside the macro to 1.5 um
# outside it, every other strap of a group is cut over the span of the edge's pins. The macros' pins sit on
# M4 at one edge. Where that edge faces east (the mirrored IOTLB way 0 and walk cache data macros), the nets
# that leave the pins climb to M6 at the edge, and the router's markers of runs 033 to 035 lay there, M6
# wires and cuts beside the straps, whose 0.16 um gaps hold no wire; with every other strap cut, each gap
# holds seven M6 tracks. No marker lay at a west-facing pin edge. The groups keep their middle pair and every second pair across:
# cutting all but the middle pair instead raised the drop estimate on the grid alone from 2.79% to 4.37%,
# since the macros east of the last pad column draw their current through these crossings.
set pin_strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin_low ""
    set pin_high ""
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} {
            incr west
        } elseif {[$pin xMax] == [$box xMax]} {
            incr east
        } else {
            error "pdn: a pin of [$inst getName] lies on neither side edge"
        }
        set pin_low [expr {$pin_low eq "" ? [$pin yMin] : min($pin_low, [$pin yMin])}]
        set pin_high [expr {$pin_high eq "" ? [$pin yMax] : max($pin_high, [$pin yMax])}]
    }
    if {$west && $east} {
        error "pdn: [$inst getName] has pins on both side edges"
    }
    if {!$east} continue
    set low [expr {[$box xMax] - round(1.5 * $micron)}]
    set high [expr {[$box xMax] + round(1.5 * $micron)}]
    lappend pin_strips [list [$inst getName] $low $high $pin_low $pin_high]
}
set thinned 0
foreach strip $pin_strips {
    lassign $strip name low high pin_low pin_high
    set cut 0
    foreach group $m6_groups {
        lassign $group centre pairs repeat
        set centres [list $centre]
        if {$repeat} {
            set centres {}
            for {set row $centre} {$row < $core_y1 + $pad_pitch} {set row [expr {$row + $pad_pitch}]} {
                lappend centres $row
            }
        }
        foreach row $centres {
            for {set k 1} {$k < $pairs} {incr k 2} {
                foreach side {-1 1} {
                    set y [expr {$row + $side * $strap_pitch * ($k + 0.5)}]
                    set y0 [expr {round(($y - $strap_width / 2) * $micron)}]
                    set y1 [expr {round(($y + $strap_width / 2) * $micron)}]
                    if {$y1 <= $pin_low || $y0 >= $pin_high} continue
                    lappend band_obstructions [odb::dbObstruction_create $block $m6 $low $y0 $high $y1]
                    incr cut
                }
            }
        }
    }
    incr thinned $cut
    puts [format "pdn: %d M6 straps cut from x = %.2f to %.2f um at the pin edge of %s" $cut \
        [expr {double($low) / $micron}] [expr {double($high) / $micron}] $name]
}
puts "pdn: $thinned M6 strap pieces cut at [llength $pin_strips] east-facing macro pin edges"

# Join the layers. The V6 bars get a pitch of 0.08 um, because pdngen packs them 34 nm apart and the
# V6 spacing rule wants 45 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Strap the macros on M5 at four times the density, down to their M4 supply pins. The macros draw their
# current through M5 from the M6 groups that cross them, and at twice the density the east IOTLB
# column dropped 5.05% on VDD (run 013). The generated via would land
# on M4 exactly as tall as a pin, 0.096 um or four times the minimum width, which the deck forbids, so a
# via of our own lands 0.072 um inside the pin with one bar cut.
set tech [ord::get_db_tech]
if {[$tech findVia macro_pin_via] eq "NULL"} {
    set via [odb::dbTechVia_create $tech macro_pin_via]
    set nm [expr {$micron / 1000}]
    foreach {layer half_height} {M4 36 V4 12 M5 36} {
        odb::dbBox_create $via [$tech findLayer $layer] [expr {-108 * $nm}] [expr {-$half_height * $nm}] \
            [expr {108 * $nm}] [expr {$half_height * $nm}]
    }
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
# The macro grids reach 1.08 um above and below each macro, so that they meet in the 2.16 um gap between
# stacked IOTLB macros: without that, the core grid's M5 pieces in the gap left a channel that pdngen could
# not repair (PDN-0179).
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -orient {R0 MY} \
    -halo {0.0 1.08 0.0 1.08} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.216 -pitch 1.08 -offset 0.54 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5} -fixed_vias macro_pin_via
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
foreach obstruction $band_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Write the pad feed points and check that each lies on an M7 strap of its net
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set sources $impl/power_sources.toml
exec $::env(PYTHON) scripts/pad_sources.py --die $die_width $die_height --out $sources >@ stdout
set channel [open $sources]
set text [read $channel]
close $channel
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\n" $text -> entries]} {
        error "pdn: no $net feed points in $sources"
    }
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend boxes $box
            }
        }
    }
    set missed 0
    set count 0
    foreach {- x y} [regexp -all -inline {\["M7", ([\d.]+), ([\d.]+)\]} $entries] {
        set x [expr {round($x * $micron)}]
        set y [expr {round($y * $micron)}]
        set found 0
        foreach box $boxes {
            if {$x > [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set found 1
                break
            }
        }
        if {!$found} {
            incr missed
            puts "pdn: $net feed point ([expr {double($x) / $micron}], [expr {double($y) / $micron}]) is on no M7 strap of $net"
        }
        incr count
    }
    if {$missed || !$count} {
        error "pdn: $missed of $count $net feed points miss the straps"
    }
    puts "pdn: all $count $net feed points lie on M7 straps of $net"
}

# Sign-off reads the committed feed points, so they must be the ones this die gives
set committed signoff/tsumebite_iommu.sources.toml
if {![file exists $committed] || [exec cat $committed] ne [string trimright $text]} {
    error "pdn: $committed differs from $sources; regenerate it with scripts/pad_sources.py --die $die_width $die_height"
}

# Count the M6 and M7 tracks that the straps take, a track being taken where a signal wire on it would sit
# closer than the spacing that the strap's width calls for. A track counts once if a strap takes any part of
# it, and the length share weighs it by the part of the core that the straps take. The check reads the length
# share, because a band laid over part of the core leaves the rest of its tracks to the router.
foreach {layer direction} {M6 y M7 x} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set spans {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $tech_layer} continue
                set keep [expr {[$tech_layer getSpacing [expr {min([$box getDX], [$box getDY])}]] + [$tech_layer getWidth] / 2}]
                if {$direction eq "x"} {
                    lappend spans [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}] [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}] [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set spans [lsort -unique $spans]
    set grid [$block findTrackGrid $tech_layer]
    if {$direction eq "x"} {
        set tracks [$grid getGridX]
        set low [$core xMin]
        set high [$core xMax]
        set start [$core yMin]
        set end [$core yMax]
    } else {
        set tracks [$grid getGridY]
        set low [$core yMin]
        set high [$core yMax]
        set start [$core xMin]
        set end [$core xMax]
    }
    set total 0
    set taken 0
    set taken_length 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        incr total
        set pieces {}
        foreach span $spans {
            lassign $span span_low span_high span_start span_end
            if {$track > $span_low && $track < $span_high && $span_end > $start && $span_start < $end} {
                lappend pieces [list [expr {max($span_start, $start)}] [expr {min($span_end, $end)}]]
            }
        }
        if {![llength $pieces]} continue
        incr taken
        set reach $start
        foreach piece [lsort -integer -index 0 $pieces] {
            lassign $piece piece_start piece_end
            if {$piece_end > $reach} {
                incr taken_length [expr {$piece_end - max($piece_start, $reach)}]
                set reach $piece_end
            }
        }
    }
    set share [expr {100.0 * $taken / $total}]
    set length_share [expr {100.0 * $taken_length / ($total * double($end - $start))}]
    puts [format "pdn: the grid takes %d of %d %s tracks in the core (%.1f%%) and %.1f%% of their length" \
        $taken $total $layer $share $length_share]
    if {$length_share > 25.0} {
        error "pdn: the grid takes more than a quarter of the $layer track length"
    }
}

write_db $impl/3_pdn.odb
