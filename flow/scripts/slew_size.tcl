# Drivers sized up on the routed layout, where a faster flavour left a net over the slew target
# B34's sign-off found five data pins over the kit's 320 ps at SS (release_commit_line[395] D at
# 0.400 ns), all on nets that the router had taken through the band above the second data channel
# at about three times their half perimeter: four driven by an INVx1 over 45 to 55 um, two by the
# input buffer of a port. Placement and global-route estimates put them at 60 to 160 ps, so no
# repair before routing sees them, and the threshold ECO's slew rounds had already made their
# drivers SLVT. Here each such driver takes the smallest larger cell of its family (same flavour,
# same pins; registers and clock gates are left as they are) that brings its net under the target
# on this session's extraction, provided that the larger cell fits in free sites where it stands,
# grown to the right or to the left, or moved along its row by up to slew_size_reach sites (80,
# 4.3 um), so that no other cell moves. Where no cell meets the target, the one that gains most is
# taken, if it gains a tenth. On B34p's routed database the four inverters fitted as INVx2 and
# their pins came to 218 to 285 ps (flow extraction), and the router's incremental pass after it
# took the database from 106 markers to 60 in five passes. The two port buffers had no free site
# beside them; moved along the row, the worse (input13751, 360 ps) fits as a BUFx8 3.1 um to the
# west and comes to 284 ps.
# The sizes are made on the routed database by flow/scripts/vt_eco_apply.tcl, which routes the
# changed nets again.

# larger cells of the driver's family in the same flavour, smallest drive first: the same name
# before its drive (INVx1 to INVx2, BUFx2 to BUFx4f, AND2x2 to AND2x4) with the same pins
proc slew_size_candidates {master_name} {
    if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive suffix flavour]} { return {} }
    # registers, latches and clock gates keep their cells: the scan netlist's flops are SDFHx1
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $family]} { return {} }
    set old [[ord::get_db] findMaster $master_name]
    set pins [lsort [lmap term [$old getMTerms] {$term getName}]]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {. \\.} $family]x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $name -> other_drive other_suffix]} continue
            if {$other_drive < $drive || ($other_drive == $drive && ($other_suffix eq $suffix || $suffix eq "f"))} continue
            if {[lsort [lmap term [$master getMTerms] {$term getName}]] ne $pins} continue
            lappend found [list $name [$master getWidth] $other_drive]
        }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $found]] {lindex $entry 0}]
}

# the x shift (dbu) at which the instance, grown to the master's width, overlaps no other cell or
# placement blockage and stays in its row; "" where none does
proc slew_size_room {inst master_name} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set grow [expr {$width - ([$box xMax] - [$box xMin])}]
    set row_box ""
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] == [$box yMin]} { set row_box $bounds; break }
    }
    if {$row_box eq ""} { return "" }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    # what stands in the row: other cells and placement blockages
    set taken {}
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set bounds [$other getBBox]
        if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
        lappend taken [list [$bounds xMin] [$bounds xMax]]
    }
    foreach blockage [$block getBlockages] {
        set bounds [$blockage getBBox]
        if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
        lappend taken [list [$bounds xMin] [$bounds xMax]]
    }
    # in place first, then moved along its row by up to slew_size_reach sites either way
    set shifts [list 0 [expr {-$grow}] [expr {-($grow / $site / 2) * $site}]]
    for {set step 1} {$step <= $::slew_size_reach} {incr step} {
        lappend shifts [expr {$step * $site}] [expr {-$grow - $step * $site}]
    }
    # An edge that moves keeps a site free beyond it: a cell grown against a neighbour took the
    # router's access to that neighbour's pin (B40: DRT-1231 on a scan enable pin beside a sized
    # inverter), so an edge may abut only where it stood before.
    foreach shift $shifts {
        set x0 [expr {[$box xMin] + $shift}]
        set x1 [expr {$x0 + $width}]
        set free0 [expr {$x0 == [$box xMin] ? $x0 : $x0 - $site}]
        set free1 [expr {$x1 == [$box xMax] ? $x1 : $x1 + $site}]
        if {$free0 < [$row_box xMin] || $free1 > [$row_box xMax]} continue
        set clear 1
        foreach span $taken {
            if {[lindex $span 1] <= $free0 || [lindex $span 0] >= $free1} continue
            set clear 0
            break
        }
        if {$clear} { return $shift }
    }
    return ""
}

# the worst slew at SS on the pins of the net that the instance drives, in ps
proc slew_size_net_slew {name} {
    set worst 0.0
    foreach driver [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"] {
        foreach net [get_nets -quiet -of_objects $driver] {
            foreach pin [get_pins -quiet -of_objects $net] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

if {![info exists slew_size_reach]} { set slew_size_reach 80 }

# returns a dict of instance name to {master shift}
proc slew_size {drivers target_ps skip} {
    set block [ord::get_db_block]
    set sizes {}
    foreach name $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $skip $name]} continue
        set master [[$inst getMaster] getName]
        set before [slew_size_net_slew $name]
        # the first cell that meets the target, else the one that gains most (a tenth at least)
        set chosen ""
        foreach candidate [slew_size_candidates $master] {
            set shift [slew_size_room $inst $candidate]
            if {$shift eq ""} continue
            replace_cell $name $candidate
            set now [slew_size_net_slew $name]
            replace_cell $name $master
            if {$now <= 0.9 * $before && ($chosen eq "" || $now < [lindex $chosen 2])} {
                set chosen [list $candidate $shift $now]
            }
            if {$now <= $target_ps} break
        }
        if {$chosen ne ""} { replace_cell $name [lindex $chosen 0] }
        if {$chosen eq ""} {
            puts [format "slew size: %s (%s) at %.1f ps, no larger cell fits or meets the target" $name $master $before]
            continue
        }
        dict set sizes $name [lrange $chosen 0 1]
        puts [format "slew size: %s %s to %s, shift %.3f um, %.1f to %.1f ps" $name $master [lindex $chosen 0] \
            [ord::dbu_to_microns [lindex $chosen 1]] $before [lindex $chosen 2]]
    }
    return $sizes
}
