set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($macro_halo_um * [$block getDbUnitsPerMicron])}]
set west_bank [[$block findInst u_bank0] getBBox]
set east_bank [[$block findInst u_bank1] getBBox]

# slice fences
# They hold global placement only: repair and legalisation then move cells locally, and never
# across a bank column. A lane along each side edge stays outside them for the few cells that
# belong to no unit (the reset registers and their gates).
set lane [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
set fences [list \
    west [expr {[$core xMin] + $lane}] [expr {[$west_bank xMin] - $halo}] \
    spine [expr {[$west_bank xMax] + $halo}] [expr {[$east_bank xMin] - $halo}] \
    east [expr {[$east_bank xMax] + $halo}] [expr {[$core xMax] - $lane}]]
# The configuration registers drive only the read tracker, so they stand in the west strip and the
# one crossing of the die is the registered write from the schedule channel.
set slice_units {
    west {u_west_port u_read_tracker u_config}
    spine {u_crossbar}
    east {u_release_scheduler u_line_out}
}
foreach {slice x0 x1} $fences {
    set region [odb::dbRegion_create $block ${slice}_slice]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
    set group [odb::dbGroup_create $region ${slice}_slice]
    foreach unit [dict get $slice_units $slice] {
        set count 0
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || ![regexp "^$unit\[./\]" [$inst getName]]} {
                continue
            }
            $group addInst $inst
            incr count
        }
        if {$count == 0} {
            error "no cells of $unit found"
        }
        puts "slice $slice: $count cells of $unit"
    }
}

# scan enable setup
# Sign-off holds scan_en at one value in each mode and never times it as data, and the flow frees
# it only so that the shift paths get hold repair. As after the clock tree, the flow keeps only its
# hold check, so that repair does not buffer a net of 14,000 scan enables for a setup that no mode has.
set_false_path -setup -from [get_ports $scan_enable_port]

# fill spine registers at mid-height
# Bit j of the fill line enters the north banks near their outer edge and the south banks equally
# far from theirs, so its four pins span almost the whole die height. The placer sees the same
# wire length for any height of the register and left many near the north end, from where one
# driver reached the south pins over 290 um of wire (T11). They are placed in the middle of the
# spine, in every other row, held during global placement and released to legalization and repair.
set spine_x0 [expr {[$west_bank xMax] + $halo}]
set spine_x1 [expr {[$east_bank xMin] - $halo}]
set fill_registers {}
for {set bit 0} {$bit < 512} {incr bit} {
    set inst [$block findInst "u_crossbar/bank_fill_line\\\[$bit\\\]_reg"]
    if {$inst eq "NULL"} { error "global_place: no fill spine register $bit" }
    lappend fill_registers $inst
}
set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $spine_x0 && [$box xMax] <= $spine_x1} { lappend spine_rows [list [$box yMin] $row] }
}
set spine_rows [lmap item [lsort -integer -index 0 $spine_rows] {lindex $item 1}]
set site [[[lindex $spine_rows 0] getSite] getWidth]
set register_width [expr {[[[lindex $fill_registers 0] getMaster] getWidth] + 4 * $site}]
set per_row [expr {([[[lindex $spine_rows 0] getBBox] dx]) / $register_width}]
set band_rows [expr {2 * (([llength $fill_registers] + $per_row - 1) / $per_row)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set first 0
foreach row $spine_rows {
    if {[[$row getBBox] yMin] < $middle} { incr first }
}
set first [expr {$first - $band_rows / 2}]
set index 0
foreach inst $fill_registers {
    set row [lindex $spine_rows [expr {$first + 2 * ($index / $per_row)}]]
    set box [$row getBBox]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($index % $per_row) * $register_width}] [$box yMin]
    $inst setPlacementStatus FIRM
    incr index
}
puts [format "global_place: %d fill spine registers in %d rows from %.1f um" $index [expr {$band_rows / 2}] \
    [ord::dbu_to_microns [[[lindex $spine_rows $first] getBBox] yMin]]]

# not timing driven: its trial buffers join no fence and overfill the lanes (GPL-0305)
# Neither routability-driven placement nor a lower stopping overflow (5 %) changed the crowd in
# front of the slot table's pin edge (run T32), so neither is used.
# a partial blockage in front of the slot table's pin edge, where a level asks for it
# (slot_table_front_window: depth in um beyond the halo, and the most the placer may fill, in %);
# it reaches a halo beyond the file's ends, and guides global placement only, since
# check_placement flags the taps inside it
if {[info exists slot_table_front_window]} {
    lassign $slot_table_front_window depth_um density
    set slot_table ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match u_release_scheduler* [$inst getName]]} {
            set slot_table $inst
        }
    }
    if {$slot_table eq ""} { error "global_place: no slot table" }
    set box [$slot_table getBBox]
    set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_um}]
    create_blockage -region [list $x0 [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_um}] \
        [expr {$x0 + $depth_um}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_um}]] -max_density $density
}
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach inst $fill_registers { $inst setPlacementStatus PLACED }
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# every fenced cell must have stayed in its slice
# Global placement lets a few cells overhang a fence edge by part of their width, which
# legalization mends locally. A cell further out would be moved across a bank column.
set tolerance [ord::microns_to_dbu 1.0]
foreach group [$block getGroups] {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set overhanging 0
    set outside 0
    set worst 0
    foreach inst [$group getInsts] {
        set inst_box [$inst getBBox]
        set overshoot [expr {max([$box xMin] - [$inst_box xMin], [$inst_box xMax] - [$box xMax])}]
        if {$overshoot > 0} { incr overhanging }
        if {$overshoot > $tolerance} { incr outside }
        set worst [expr {max($worst, $overshoot)}]
    }
    puts [format "%s: %d cells, %d over the edge, %d further than 1 um, worst %.2f um" [$group getName] \
        [llength [$group getInsts]] $overhanging $outside [ord::dbu_to_microns $worst]]
    if {$outside > 0} {
        error "[$group getName]: $outside cells left their slice"
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
