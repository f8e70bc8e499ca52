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
