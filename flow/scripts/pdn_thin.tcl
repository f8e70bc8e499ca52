# Supply via stacks thinned where the level asks for it (pdn_via_thinning: a list of regions
# {x0 y0 x1 y1} in um)
# Each core strap on M5 drops a stack of vias (M2 to M3, M3 to M4, M4 to M5) onto every rail of
# its net, every 0.54 um along the strap, so that a strap pair stands as a wall of M3 and M4 pads
# a row apart. In the bank, 82 % of the router's markers after its sixth pass (B34, 855 of 1,043)
# and 86 % after its thirteenth (B37, 202 of 234) lay within 1 um of a strap pair's centre, where
# 37 % would for markers spread evenly, most of them at the pairs at x = 79.4 and 84.8 um above
# the second data channel. Inside each region, a stack is kept on every other rail of its net
# only, alternately from strap to strap, so that each rail is still fed every 10.8 um (every
# 5.4 um elsewhere) and each pair has a gap a row high between its pads. The worst static drop in
# the band above the second channel was 1.18 mV on VDD in B34p (sign-off's limit 3.5 mV).

proc pdn_thin_vias {regions} {
    set block [ord::get_db_block]
    set removed 0
    set kept 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "pdn thin: no net $net_name" }
        # the stacks: via shapes grouped by their strap (x) and rail (y)
        set stacks {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                # a stack is its three vias and the M3 pad that pdngen draws with them (B39 kept
                # the pads, and sign-off's grid check found 265 of them cut off on each net)
                if {![$box isVia] && !([[$box getTechLayer] getName] eq "M3"
                        && [$box xMax] - [$box xMin] < 200 && [$box yMax] - [$box yMin] < 200)} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set inside 0
                foreach region $regions {
                    lassign [lmap value $region {ord::microns_to_dbu $value}] x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
                }
                if {!$inside} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    # the core grid's stacks only (M2 to M5), not the SRAM grid's M4 to M5 vias
                    if {![regexp {^VIA(23|34|45)} $via]} continue
                }
                dict lappend stacks "$x $y" $box
            }
        }
        if {![dict size $stacks]} continue
        # strap and rail indices from the sorted positions
        set xs [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 0}]]
        set straps {}
        set index -1
        set last ""
        foreach x $xs {
            if {$last eq "" || $x - $last > 1000} { incr index }
            dict set straps $x $index
            set last $x
        }
        set ys [lsort -integer -unique [lmap key [dict keys $stacks] {lindex $key 1}]]
        set rails {}
        set index -1
        set last ""
        foreach y $ys {
            if {$last eq "" || $y - $last > 200} { incr index }
            dict set rails $y $index
            set last $y
        }
        dict for {key boxes} $stacks {
            lassign $key x y
            if {([dict get $straps $x] + [dict get $rails $y]) % 2} {
                foreach box $boxes { odb::dbSBox_destroy $box }
                incr removed
            } else {
                incr kept
            }
        }
    }
    puts "pdn thin: $removed via stacks removed, $kept kept in [llength $regions] regions"
    if {!$removed} { error "pdn thin: no via stack found in the regions" }
}

pdn_thin_vias $pdn_via_thinning
