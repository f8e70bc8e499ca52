# bump sites: each rail on its own 50 um grid, VSS half a pitch off VDD in both directions,
# the whole array centred on the die
proc bump_origin {length} {
    set half [expr {$::bump_pitch_um / 2}]
    set count [expr {int(floor(($length - $::bump_pad_um) / $half)) + 1}]
    return [expr {($length - ($count - 1) * $half) / 2}]
}

proc bump_sites {net width height} {
    set x0 [bump_origin $width]
    set y0 [bump_origin $height]
    if {$net eq "VSS"} {
        set x0 [expr {$x0 + $::bump_pitch_um / 2}]
        set y0 [expr {$y0 + $::bump_pitch_um / 2}]
    }
    set sites {}
    for {set y $y0} {$y + $::bump_pad_um / 2 <= $height} {set y [expr {$y + $::bump_pitch_um}]} {
        for {set x $x0} {$x + $::bump_pad_um / 2 <= $width} {set x [expr {$x + $::bump_pitch_um}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}
