# Faulty databases for the floorplan check
set faults $::env(FLOORPLAN_FAULT)
file mkdir $faults
read_db $::env(CI_ODB)
set block [ord::get_db_block]

# Turn the first IOTLB macro to R180
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set macro $inst
        break
    }
}
set status [$macro getPlacementStatus]
set orientation [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient R180
write_db $faults/macro_r180.odb
puts "floorplan_fault_inputs: wrote macro_r180.odb with [$macro getName] in R180"
$macro setOrient $orientation
$macro setPlacementStatus $status

# Move the rp0_req_valid pin to the middle of the east edge
set die [$block getDieArea]
set nm [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 1000}]
set bterm [$block findBTerm rp0_req_valid]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set y [lindex [$tracks getGridY] [expr {[llength [$tracks getGridY]] / 2}]]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {[$die xMax] - 400 * $nm}] [expr {$y - 12 * $nm}] \
    [$die xMax] [expr {$y + 12 * $nm}]
$pin setPlacementStatus PLACED
write_db $faults/pin_east.odb
puts "floorplan_fault_inputs: wrote pin_east.odb with rp0_req_valid on the east edge"

# Widen the die by 10 um to the east, leaving the core as it is
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * $micron}] [$die yMax]]
write_db $faults/die_wide.odb
puts "floorplan_fault_inputs: wrote die_wide.odb with the die [format %.2f [expr {double([$die dx]) / $micron + 10}]] um wide"
$block setDieArea $die

# Grow the core and die by 10% each way, keeping 3:2, so that the same cells fill less of it
set rows {}
foreach row [$block getRows] {
    lappend rows [list [$row getName] [$row getSite] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]]
}
set rows [lsort -integer -index {2 1} $rows]
set site [lindex $rows 0 1]
set first_orient [lindex $rows 0 3]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
foreach entry $rows {
    if {[lindex $entry 2 1] > $y0} {
        set second_orient [lindex $entry 3]
        break
    }
}
set row_count [expr {int(round([$core dy] * 1.1 / [$site getHeight] / 2)) * 2}]
set site_count [expr {int(round($row_count * [$site getHeight] * 1.5 / [$site getWidth]))}]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
for {set k 0} {$k < $row_count} {incr k} {
    odb::dbRow_create $block grown_$k $site $x0 [expr {$y0 + $k * [$site getHeight]}] \
        [expr {$k % 2 ? $second_orient : $first_orient}] HORIZONTAL $site_count [$site getWidth]
}
set inset_x [expr {$x0 - [$die xMin]}]
set inset_y [expr {$y0 - [$die yMin]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {$x0 + $site_count * [$site getWidth] + $inset_x}] \
    [expr {$y0 + $row_count * [$site getHeight] + $inset_y}]]
$block setCoreArea [odb::new_Rect $x0 $y0 [expr {$x0 + $site_count * [$site getWidth]}] [expr {$y0 + $row_count * [$site getHeight]}]]
write_db $faults/core_grown.odb
puts "floorplan_fault_inputs: wrote core_grown.odb with $row_count rows of $site_count sites"

# Restore the rows and die for the faults that follow
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach entry $rows {
    lassign $entry name site origin orient sites spacing
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
$block setDieArea $die
$block setCoreArea $core

# Route a 20 um signal wire on M1
set m1 [$tech findLayer M1]
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        break
    }
}
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m1 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $micron}] $y
$encoder end
write_db $faults/m1_wire.odb
puts "floorplan_fault_inputs: wrote m1_wire.odb with 20 um of [$net getName] on M1"
odb::dbWire_destroy $wire

# Put a hard placement blockage in the middle of the core, where no two macros stack, and take it out again
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set blockage [odb::dbBlockage_create $block $cx $cy [expr {$cx + 5 * $micron}] [expr {$cy + 5 * $micron}]]
write_db $faults/hard_blockage.odb
puts "floorplan_fault_inputs: wrote hard_blockage.odb with a 5 um hard blockage at the core's centre"
odb::dbBlockage_destroy $blockage

# Swap cells to their SLVT twins until 30% of the counted cells are SLVT
set db [ord::get_db]
set counted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    lappend counted $inst
}
set wanted [expr {int(0.3 * [llength $counted])}]
set swapped 0
foreach inst $counted {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
write_db $faults/slvt_swap.odb
puts "floorplan_fault_inputs: wrote slvt_swap.odb with $swapped of [llength $counted] cells swapped to SLVT"
