set block [ord::get_db_block]

# registers at the channel mouths
# The SRAM-side registers of each pair, the fill data in and the read data out, are placed by rows
# just north of the pair's channel before global placement, so that their wires to the SRAM pins
# run straight down the channel. Left to the placer, the read registers of the east pair went toward
# the crossbar pins, and their wires crossed the last data SRAM, over which no horizontal layer
# passes. A fence for them made the placer diverge (GPL-0305), so they are placed here, held during
# global placement and released to legalization and repair.
set data_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend data_srams [list [[$inst getBBox] xMin] $inst]
    }
}
set data_srams [lmap item [lsort -integer -index 0 $data_srams] {lindex $item 1}]
if {[llength $data_srams] != 4} { error "global_place: expected 4 data SRAMs, found [llength $data_srams]" }

# the lowest row at or above a height that spans a stretch of the core
proc row_above {y x0 x1} {
    set best ""
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y || [$box xMin] > $x0 || [$box xMax] < $x1} continue
        if {$best eq "" || [$box yMin] < [[$best getBBox] yMin]} { set best $row }
    }
    if {$best eq ""} { error "global_place: no row above [ord::dbu_to_microns $y] um" }
    return $best
}

# where the release's commit registers stand (commit_register_place in the settings): "mouth", in
# the mouth blocks beside the read registers that feed them; "edge", beside the read output
# register that each feeds at the crossbar edge; otherwise where the placer puts them
set commit_place [expr {[info exists commit_register_place] ? $commit_register_place : "placer"}]
set mouth_registers {fill_line_in release_data_line}
if {$commit_place eq "mouth"} { lappend mouth_registers release_commit_line }
set held {}
set halo [ord::microns_to_dbu $macro_halo_um]
set overhang [ord::microns_to_dbu $mouth_overhang_um]
foreach pair {0 1} {
    set west_sram [lindex $data_srams [expr {2 * $pair}]]
    set east_sram [lindex $data_srams [expr {2 * $pair + 1}]]
    set x0 [expr {[[$west_sram getBBox] xMax] + $halo - $overhang}]
    set x1 [expr {[[$east_sram getBBox] xMin] - $halo + $overhang}]
    set row [row_above [expr {[[$west_sram getBBox] yMax] + $halo}] $x0 $x1]

    # bit by bit, the fill register and the read register of both SRAMs side by side
    set members {}
    for {set bit 0} {$bit < 128} {incr bit} {
        foreach column [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            foreach register $mouth_registers {
                set inst [$block findInst "${register}\\\[[expr {128 * $column + $bit}]\\\]_reg"]
                if {$inst eq "NULL"} { error "global_place: no register ${register}\[[expr {128 * $column + $bit}]\]" }
                lappend members $inst
            }
        }
    }

    # rows of flops with a site left between neighbours for the inverters that follow them
    # Only every third row takes flops, so that the block stands three times as tall as packed.
    # Packed into 7 um above the mouth, its 512 nets from the crossbar edge overflowed global
    # routing there, and some crossed the last data SRAM.
    set mouth_row_step 3
    set site [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set x $x0
    set y [[$row getBBox] yMin]
    set rows 1
    foreach inst $members {
        set width [expr {[[$inst getMaster] getWidth] + $mouth_spacing_sites * $site}]
        if {$x + $width > $x1} {
            set x $x0
            set row [row_above [expr {$y + $mouth_row_step * $row_height}] $x0 $x1]
            set y [[$row getBBox] yMin]
            incr rows
        }
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        set x [expr {$x + $width}]
    }
    puts [format "global_place: %d registers in %d rows of %.1f um over mouth %d" [llength $members] $rows \
        [ord::dbu_to_microns [expr {$x1 - $x0}]] $pair]
}

# read output registers at the crossbar edge
# The read data outputs (rd_*) have 322 ps from the bank's mean clock arrival to their pins, since
# the crossbar's read multiplexer takes most of the cycle outside (Port budgets). Left to the placer,
# rd_line[77]_reg stood at x = 47 um, 107 um from its pin, and that output missed by 84 ps on
# global-route parasitics after repair (run B29). Each register that drives an rd_* port through
# buffers and inverters is therefore placed before global placement in the row nearest its pin that
# reaches the east edge, in the first free place inward with a gap of mouth_spacing_sites sites,
# and held during global placement like the mouth blocks.
set core_x1 [[$block getCoreArea] xMax]
# They start read_register_edge_gap_um in from the edge (the level's settings), since packed against
# it in B30 they left 478 overflowed edges in global routing, 170 of 225 congested windows within
# 17 um of the edge; started 10 um in (probe B31) they left 36.
set edge_gap [ord::microns_to_dbu $read_register_edge_gap_um]
set edge_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] xMax] >= $core_x1} { lappend edge_rows $row }
}
set edge_next {}
set edge_registers 0
set edge_commits 0
set edge_depth 0
foreach bterm [$block getBTerms] {
    if {![string match rd_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set register ""
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { set register $inst; break }
        if {![regexp {^(BUF|INV|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    if {$register eq ""} { error "global_place: no register drives [$bterm getName]" }
    if {[$register getPlacementStatus] eq "FIRM"} continue
    set pin_box [$bterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach row $edge_rows {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {![dict exists $edge_next $row]} { dict set edge_next $row [expr {[$box xMax] - $edge_gap}] }
        # a row whose free place lies deeper counts as further away
        set depth [expr {[$box xMax] - $edge_gap - [dict get $edge_next $row]}]
        set cost [expr {$distance + 4 * $depth}]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $row $cost] }
    }
    set row [lindex $best 0]
    set site [[$row getSite] getWidth]
    set x [expr {[dict get $edge_next $row] - [[$register getMaster] getWidth]}]
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    lappend held $register
    dict set edge_next $row [expr {$x - $mouth_spacing_sites * $site}]
    if {$commit_place eq "edge" && [regexp {^rd_line\\\[([0-9]+)\\\]_reg$} [$register getName] -> bit]} {
        set commit [$block findInst "release_commit_line\\\[$bit\\\]_reg"]
        if {$commit eq "NULL"} { error "global_place: no register release_commit_line\[$bit\]" }
        set x [expr {[dict get $edge_next $row] - [[$commit getMaster] getWidth]}]
        set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
        $commit setOrient [$row getOrient]
        $commit setLocation $x [[$row getBBox] yMin]
        $commit setPlacementStatus FIRM
        lappend held $commit
        dict set edge_next $row [expr {$x - $mouth_spacing_sites * $site}]
        incr edge_commits
    }
    set edge_depth [expr {max($edge_depth, [[$row getBBox] xMax] - $x)}]
    incr edge_registers
}
if {$commit_place eq "edge" && $edge_commits != 512} { error "global_place: $edge_commits commit registers placed at the crossbar edge, expected 512" }
puts [format "global_place: %d read output registers and %d commit registers at the crossbar edge, up to %.1f um deep" \
    $edge_registers $edge_commits [ord::dbu_to_microns $edge_depth]]

# registers held where a run that routed placed them (register_seed_file in the settings, written
# by flow/scripts/register_places.tcl), with the reason in the settings; the cells placed above
# keep their places, and a register that the file does not name is left to the placer
if {[info exists register_seed_file]} {
    set handle [open $register_seed_file]
    set seeded 0
    set missing 0
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lassign $line name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { incr missing; continue }
        if {[$inst getPlacementStatus] eq "FIRM"} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr seeded
    }
    close $handle
    set unseeded 0
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} { incr unseeded }
    }
    if {!$seeded} { error "global_place: no register of $register_seed_file is in the netlist" }
    puts "global_place: $seeded registers held at the places of $register_seed_file, $missing of its names not in the netlist, $unseeded registers left to the placer"
}

# congested windows (place_density_windows in the settings: x0 y0 x1 y1 in um, and the most
# that the placer may fill of each, in %)
foreach window $place_density_windows {
    lassign $window x0 y0 x1 y1 density
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
}

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# the blockage guides global placement only, since check_placement flags the taps inside it
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}
foreach inst $held { $inst setPlacementStatus PLACED }
