# Floorplan, macros and pins
set impl $::env(IMPL)
file mkdir $impl/reports
suppress_message STA 1212
suppress_message ORD 2011

# Read the kit, the netlist and the functional constraints
foreach lib $::env(LIBS_SLOW) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $impl/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::micron}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the cells and macros that enter placement
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]

    # Every flop but a synchronizer stage becomes the scan flop of the same drive
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]
            && ![regexp {(^|\.)u_[^.]*sync[^.]*\.stage[12]_q} $name]} {
        set scan [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + [master_area $scan] - [master_area $master]}]
        incr flops
    }
}

# Size the core as an exact 3:2 rectangle on the row and site grid, with the taps of that core
set row_height 0.27
set site_width 0.054
set utilization 0.56
set tap_distance 25.0
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set taps 0
for {set pass 0} {$pass < 2} {incr pass} {
    set load [expr {$cell_area + $scan_growth + $taps * $tap_area + $macro_area}]
    # 7.5 sites per row keeps the ratio exact, so the row count is even
    set rows [expr {2 * round(sqrt($load / $utilization / ($row_height * 7.5 * $site_width)) / 2)}]
    # Keep the outline fixed once it is frozen
    if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
        set rows $::env(CORE_ROWS)
    }
    set core_width [expr {$rows * 7.5 * $site_width}]
    set core_height [expr {$rows * $row_height}]
    # Each row gets a tap every two distances, and each row segment beside a macro two end caps
    set taps [expr {$rows * (ceil($core_width / (2 * $tap_distance)) + 5)}]
}

# Inset the core by 4 rows and 30 sites, so that the die keeps 3:2
set inset_x [expr {30 * $site_width}]
set inset_y [expr {4 * $row_height}]
set core_x0 $inset_x
set core_y0 $inset_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $inset_x}]
set die_height [expr {$core_height + 2 * $inset_y}]
puts "floorplan: cells [format %.0f $cell_area] um2, scan growth [format %.0f $scan_growth] um2 for $flops flops,\
    taps about [format %.0f [expr {$taps * $tap_area}]] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core $rows rows, [format %.2f $core_width] x [format %.2f $core_height] um,\
    die [format %.2f $die_width] x [format %.2f $die_height] um, utilization [format %.1f [expr {100 * $load / ($core_width * $core_height)}]]%"

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the routing tracks of M1 to M7
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
# Offset the M4 tracks so that the pins of a macro on the core's lower edge lie on them
set pin_offset 0.060
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset [expr {fmod($core_y0 + $pin_offset, 0.048)}] -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal M2-M7 -clock M2-M7

# Macro x lies on the site grid, and y on the 2.16 um grid from the core edge, where rows and M4 tracks meet
proc snap_x {x} {
    return [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
}
proc snap_y {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / 2.16 + 1e-6) * 2.16}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: %-48s %-3s at (%7.3f, %7.3f)" [string map {\\ {}} [$inst getName]] $orientation $x $y]
}

# Find the macros by master and by their place in the hierarchy
set iotlb {}
set walk_cache {}
set descriptor {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "fakeram7_128x64"} {
        if {![regexp {(\d+)\][^\[]*way\[(\d)\]\.u_(tag|data)\.} $name -> bank way kind]} {
            error "floorplan: cannot read bank, way and kind of IOTLB macro $name"
        }
        dict set iotlb $bank $way $kind $inst
    } elseif {$master in {fakeram7_256x34 fakeram_256x64}} {
        if {![regexp {way\[(\d)\]\.u_(tag|data)\.} $name -> way kind]} {
            error "floorplan: cannot read way and kind of walk cache macro $name"
        }
        dict set walk_cache $way $kind $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend descriptor $inst
    }
}
if {[dict size $iotlb] != 4 || [dict size $walk_cache] != 2 || [llength $descriptor] != 1} {
    error "floorplan: expected 4 IOTLB banks, 2 walk cache ways and 1 descriptor store"
}

# Place the IOTLB groups two by two from the south-east corner, way 0 in MY and way 1 in R0. Stacked macros
# keep a gap of one 2.16 um grid step: abutted, the router left an M4 spacing marker at every seam, where the
# upper macro's lowest pin meets the lower macro's edge, and its passes never cleared them. The gaps take no
# cells.
set ram_width 16.72
set ram_height 21.6
set stack_gap 2.16
set channel 10.0
set banks [lsort -integer [dict keys $iotlb]]
set east $core_x1
for {set column 1} {$column >= 0} {incr column -1} {
    set way1_x [snap_x [expr {$east - $ram_width}]]
    set way0_x [snap_x [expr {$way1_x - $channel - $ram_width}]]
    set east $way0_x
    set channel_x0 [expr {$way0_x + $ram_width}]
    for {set row 0} {$row < 2} {incr row} {
        set bank [lindex $banks [expr {2 * $row + $column}]]
        set data_y [snap_y [expr {$core_y0 + 2 * $row * ($ram_height + $stack_gap)}]]
        set tag_y [expr {$data_y + $ram_height + $stack_gap}]
        place [dict get $iotlb $bank 0 data] $way0_x $data_y MY
        place [dict get $iotlb $bank 0 tag] $way0_x $tag_y MY
        place [dict get $iotlb $bank 1 data] $way1_x $data_y R0
        place [dict get $iotlb $bank 1 tag] $way1_x $tag_y R0
        foreach x [list $way0_x $way1_x] {
            foreach y [list [expr {$data_y + $ram_height}] [expr {$tag_y + $ram_height}]] {
                if {$y + $stack_gap <= $core_y0 + 4 * $ram_height + 3 * $stack_gap + 1e-6} {
                    create_blockage -region [list $x $y [expr {$x + $ram_width}] [expr {$y + $stack_gap}]]
                }
            }
        }
    }
}
set iotlb_west $east
set iotlb_top [expr {$core_y0 + 4 * $ram_height + 3 * $stack_gap}]

# Place the walk cache pairs in the north-east corner, data in MY facing tag in R0
set tag_width 8.93
set wc_channel 8.0
set wc_height 42.0
set wc_y [snap_y [expr {$core_y1 - $wc_height}]]
set east $core_x1
foreach way {1 0} {
    set tag_x [snap_x [expr {$east - $tag_width}]]
    set data_x [snap_x [expr {$tag_x - $wc_channel - $ram_width}]]
    set east $data_x
    place [dict get $walk_cache $way tag] $tag_x $wc_y R0
    place [dict get $walk_cache $way data] $data_x $wc_y MY
}
set wc_west $east

# Stand the descriptor store 25 um in from the west core edge, centred in height, pins west
set store [lindex $descriptor 0]
set store_height 84.0
set store_x [snap_x [expr {$core_x0 + 25.0}]]
set store_y [snap_y [expr {$core_y0 + ($core_height - $store_height) / 2 + 2.16 / 2}]]
place $store $store_x $store_y R0

# Keep the west mouth of the gap between the IOTLB block and the walk cache free of other logic, but leave the
# north end of the westmost IOTLB channel open for its bank logic
set mouth_x0 [expr {$wc_west - 10.0}]
set mouth_x1 $channel_x0
create_blockage -region [list $mouth_x0 $iotlb_top $mouth_x1 $wc_y] -soft
puts [format "floorplan: soft blockage at the gap mouth (%.2f, %.2f) to (%.2f, %.2f)" $mouth_x0 $iotlb_top $mouth_x1 $wc_y]

# Cut rows around the macros and insert taps and end caps. The halo above and below a macro is half the gap
# between stacked macros, so that no row runs through a gap. With 0.54 um four rows ran through each gap
# under its blockage, and taking their taps out of the gap left cells beside it over 30 um from a tap.
set halo_x 1.08
set halo_y 1.08
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Pins of one interface spread evenly over a stretch of an edge, on every n-th track at least
proc place_edge_pins {ports edge layer from to} {
    set names {}
    foreach port $ports {
        lappend names [get_name $port]
    }
    set names [lsort -dictionary $names]
    set layer_tech [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer_tech]
    if {$edge in {south north}} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set first [expr {int(ceil(($from * $::micron - $origin) / double($step)))}]
    set last [expr {int(floor(($to * $::micron - $origin) / double($step)))}]
    set count [llength $names]
    set spacing [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    if {$count > 1 && $spacing < 4} {
        error "floorplan: [llength $names] pins do not fit on $edge from $from to $to um"
    }
    set width [microns [$layer_tech getWidth]]
    set length 0.4
    set index 0
    foreach name $names {
        set track [expr {$origin + ($first + $index * $spacing) * $step}]
        switch $edge {
            south { set location [list [microns $track] 0] }
            north { set location [list [microns $track] $::die_height] }
            west { set location [list 0 [microns $track]] }
        }
        if {$edge eq "west"} {
            set size [list $length $width]
        } else {
            set size [list $width $length]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %3d pins on %-5s %s from %.2f to %.2f um, every %d tracks" \
        $count $edge $layer [microns [expr {$origin + $first * $step}]] [microns [expr {$origin + $last * $step}]] $spacing]
}

# Put the root ports on the south edge west of the IOTLB block, rp0 west of rp1, clock and reset between
set south_span [expr {$iotlb_west - 2.0 - ($core_x0 + 2.0)}]
set rp_span [expr {($south_span - 4.0) / 2}]
set south_x0 [expr {$core_x0 + 2.0}]
place_edge_pins [get_ports rp0_*] south M5 $south_x0 [expr {$south_x0 + $rp_span}]
place_edge_pins [get_ports {clk rst_n}] south M5 [expr {$south_x0 + $rp_span + 1.0}] [expr {$south_x0 + $rp_span + 3.0}]
place_edge_pins [get_ports rp1_*] south M5 [expr {$south_x0 + $rp_span + 4.0}] [expr {$iotlb_west - 2.0}]

# Put the translated links and AXI4 on the north edge, the AXI4 pins beside the walk cache
set north_x0 [expr {$core_x0 + 2.0}]
set north_x1 [expr {$wc_west - 2.0}]
set fab_count [llength [get_ports {fab0_* fab1_*}]]
set axi_count [llength [get_ports axi_*]]
set pitch [expr {($north_x1 - $north_x0) / ($fab_count + $axi_count)}]
set fab0_x1 [expr {$north_x0 + $pitch * [llength [get_ports fab0_*]]}]
set fab1_x1 [expr {$north_x0 + $pitch * $fab_count}]
place_edge_pins [get_ports fab0_*] north M5 $north_x0 [expr {$fab0_x1 - 0.5}]
place_edge_pins [get_ports fab1_*] north M5 [expr {$fab0_x1 + 0.5}] [expr {$fab1_x1 - 0.5}]
place_edge_pins [get_ports axi_*] north M5 [expr {$fab1_x1 + 0.5}] $north_x1

# Put test pins south, page requests and responses beside the descriptor store and AHB north on the west edge
set store_y1 [expr {$store_y + $store_height}]
place_edge_pins [get_ports {scan_* test_mode}] west M4 [expr {$core_y0 + 2.0}] [expr {$store_y - 2.0}]
place_edge_pins [get_ports {prq_* prs_*}] west M4 $store_y $store_y1
place_edge_pins [get_ports {hclk ahb_*}] west M4 [expr {$store_y1 + 2.0}] [expr {$core_y1 - 2.0}]

# Check that every port has its pin
set unplaced {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}

# Record the figures, and the cell area for the utilization check on later databases
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 [expr {$cell_area + $scan_growth}]
set channel_file [open $impl/reports/floorplan.txt w]
puts $channel_file [format "core %.2f x %.2f um, %d rows, die %.2f x %.2f um" $core_width $core_height $rows $die_width $die_height]
puts $channel_file [format "cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" $cell_area $scan_growth $flops $macro_area]
puts $channel_file [format "estimated starting utilization %.2f%%" [expr {100 * $load / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $channel_file [format "%-48s %-3s (%.3f, %.3f) to (%.3f, %.3f)" [string map {\\ {}} [$inst getName]] \
            [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
close $channel_file

write_db $impl/2_floorplan.odb
