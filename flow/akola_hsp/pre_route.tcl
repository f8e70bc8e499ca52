# banks on the M4 track grid
# Every M4 pin of a bank lay 6 nm off the top's horizontal M4 tracks (run T22). Pin access then
# found no planar access point on any bank pin, only vias to M5, and on the east edge of the two
# west banks, where the pins sit on one M5 track, the router found no path for 26 nets in its
# first pass (DRT-0255). Each bank is moved by the least step in y that centres its M4 pins on the
# tracks, so that they can be reached on M4. Only y changes: the bank's supply pins run upright on
# M5, so the top's vias to them stay on them. The register files keep their places, because their
# supply pins lie along M4 and the grid's vias to them would come off them.
set core [$block getCoreArea]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] origin count pitch
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_cells} continue
    set offsets {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getName] ne "M4"} continue
        set box [$term getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr offsets [expr {(($centre - $origin) % $pitch + $pitch) % $pitch}]
    }
    if {[dict size $offsets] != 1} { error "route: the M4 pins of [$inst getName] lie at [dict size $offsets] offsets to the tracks: $offsets" }
    set offset [lindex [dict keys $offsets] 0]
    if {$offset == 0} continue
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set step [expr {$pitch - $offset}]
    if {[$box yMax] + $step > [$core yMax]} { set step [expr {-$offset}] }
    if {[$box yMin] + $step < [$core yMin]} { error "route: [$inst getName] can't be put on the M4 tracks inside the core" }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $step}]
    $inst setPlacementStatus $status
    puts "route: [$inst getName] moved by $step nm in y onto the M4 tracks ([dict get $offsets $offset] pins)"
}

# banks in x: an M5 track 6 nm inside each crossbar pin from its spine-facing edge
# The floorplan centres an M5 track in each crossbar pin (commit 57015be). With that, pin access
# found no access point for the pin nearest each bank's outer corner, fill_line[127], on all four
# banks (DRT-0073, run T24), while T22's west banks, whose pins held the track 6 nm inside their
# spine-facing edge, routed with 166 markers along that edge. Each bank moves in x to that place,
# and the grid's V5 vias on its supply pins move with it along their M6 straps.
set tech [ord::get_db_tech]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_cells} continue
    set box [$inst getBBox]
    set offsets {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getName] ne "M4"} continue
        set pin [$term getBBox]
        if {[$pin xMax] == [$box xMax]} {
            set track [expr {[$pin xMax] - 6}]
        } elseif {[$pin xMin] == [$box xMin]} {
            set track [expr {[$pin xMin] + 6}]
        } else {
            continue
        }
        dict incr offsets [expr {(($track - $m5_origin) % $m5_pitch + $m5_pitch) % $m5_pitch}]
    }
    if {[dict size $offsets] != 1} { error "route: the crossbar pins of [$inst getName] lie at [dict size $offsets] offsets to the M5 tracks: $offsets" }
    set offset [lindex [dict keys $offsets] 0]
    if {$offset == 0} continue
    set dx [expr {$offset <= $m5_pitch / 2 ? -$offset : $m5_pitch - $offset}]
    set moved 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                if {$via eq "NULL"} continue
                if {[[$via getBottomLayer] getName] ne "M5"} continue
                lassign [$shape getViaXY] x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                set type [$shape getWireShapeType]
                odb::dbSBox_destroy $shape
                odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
                incr moved
            }
        }
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] $y
    $inst setPlacementStatus $status
    puts "route: [$inst getName] moved by $dx nm in x with its $moved V5 vias"
}

# register files on the M4 track grid, with the grid's V4 vias on their supply pins
# The register files' signal pins are 24 nm squares on M4 at their pin edge. On T30's floorplan
# they lay 6, 18 and 24 nm off the top's horizontal M4 tracks (the slot table, and the read
# tracker's locations 0 and 1), and the router's first pass stopped on three pins of the slot
# table (DRT-0255, no path from the track 6 nm above the pin's centre, which the register file's
# own M4 obstruction borders). Each register file moves by the least step in y that centres its
# M4 signal pins on the tracks. Its supply pins lie along M4 too, so the V4 vias that join them to
# the grid's M5 straps over the register file move with it, along those straps.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_cells} continue
    set offsets {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$term getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getName] ne "M4"} continue
        set box [$term getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        dict incr offsets [expr {(($centre - $origin) % $pitch + $pitch) % $pitch}]
    }
    if {[dict size $offsets] == 0} continue
    if {[dict size $offsets] != 1} { error "route: the M4 pins of [$inst getName] lie at [dict size $offsets] offsets to the tracks: $offsets" }
    set offset [lindex [dict keys $offsets] 0]
    if {$offset == 0} continue
    set dy [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
    set box [$inst getBBox]
    set moved 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set via [$shape getTechVia] }
                if {$via eq "NULL"} continue
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                lassign [$shape getViaXY] x y
                if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
                set type [$shape getWireShapeType]
                odb::dbSBox_destroy $shape
                odb::dbSBox_create $swire $via $x [expr {$y + $dy}] $type
                incr moved
            }
        }
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $dy}]
    $inst setPlacementStatus $status
    puts "route: [$inst getName] moved by $dy nm in y onto the M4 tracks ([dict get $offsets $offset] pins) with its $moved V4 vias"
}
