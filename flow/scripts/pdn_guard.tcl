# Routing obstructions on the tracks that pass a supply via stack's pads too close
# (pdn_guard_create before the detailed router, pdn_guard_remove after it)
#
# Each core strap drops a via stack (M2 to M3, M3 to M4, M4 to M5) onto the rails of its net, and
# the stack draws an M3 pad 90 nm wide and an M4 pad 24 nm high. Neither lies on the routing grid:
# the M3 tracks beside a pad overlap it by 3 nm or pass 3 or 9 nm from it, and the M4 tracks
# beside one overlap it by 12 nm or pass 12 or 18 nm from it, against the kit's 18 nm and 24 nm.
# A signal wire on such a track may pass between two pads of a strap but not beside one, and the
# router leaves such wires where it is crowded: spacing violations and shorts to the pads' edges,
# which the whole-die wire check (scripts/wire_drc.py) measures as M3.S.1 and which sign-off's
# deck does not count, since a pad's end is 34 nm long. One obstruction for
# each pad and layer covers the wires of every track that would touch the pad or come within the
# layer's spacing of it, along the pad and that spacing either side, so that the router never
# tries the place; the tracks next to it stay free at exactly the spacing. The obstructions are
# removed after detailed routing, so that no later stage, view or GDS carries them.

proc pdn_guard_add {dict_name key layer x0 y0 x1 y1} {
    upvar $dict_name pads
    if {[dict exists $pads $key $layer]} {
        lassign [dict get $pads $key $layer] a0 b0 a1 b1
        set x0 [expr {min($x0, $a0)}]
        set y0 [expr {min($y0, $b0)}]
        set x1 [expr {max($x1, $a1)}]
        set y1 [expr {max($y1, $b1)}]
    }
    dict set pads $key $layer [list $x0 $y0 $x1 $y1]
}

# the M3 and M4 extent of every core-grid via stack (a place with an M2 to M3 via), by net and place
proc pdn_guard_pads {} {
    set block [ord::get_db_block]
    set pads {}
    set stacks {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "pdn guard: no net $net_name" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    lassign [$box getViaXY] x y
                    set key "$net_name $x $y"
                    foreach shape [$via getBoxes] {
                        set layer [[$shape getTechLayer] getName]
                        if {$layer eq "V2"} { dict set stacks $key 1 }
                        if {$layer ni {M3 M4}} continue
                        pdn_guard_add pads $key $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M3"
                          && [$box xMax] - [$box xMin] < 200 && [$box yMax] - [$box yMin] < 200} {
                    # the M3 pad that pdngen draws with the stack
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    pdn_guard_add pads "$net_name $x $y" M3 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
    return [dict filter $pads script {key value} {dict exists $stacks $key}]
}

proc pdn_guard_create {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pads [pdn_guard_pads]
    if {![dict size $pads]} { error "pdn guard: no supply via stack found" }
    set guards {}
    foreach layer_name {M3 M4} {
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} { error "pdn guard: no tracks on $layer_name" }
        set spacing [$layer getSpacing]
        set half [expr {[$layer getWidth] / 2}]
        # a vertical layer's tracks are x positions; the pad's cross extent is then its x extent
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {$vertical} {
            if {[$grid getNumGridPatternsX] != 1} { error "pdn guard: $layer_name has [$grid getNumGridPatternsX] x patterns" }
            lassign [$grid getGridPatternX 0] origin count step
        } else {
            if {[$grid getNumGridPatternsY] != 1} { error "pdn guard: $layer_name has [$grid getNumGridPatternsY] y patterns" }
            lassign [$grid getGridPatternY 0] origin count step
        }
        set count_layer 0
        dict for {key layers} $pads {
            if {![dict exists $layers $layer_name]} continue
            lassign [dict get $layers $layer_name] x0 y0 x1 y1
            if {$vertical} {
                lassign [list $x0 $x1 $y0 $y1] low high along_low along_high
            } else {
                lassign [list $y0 $y1 $x0 $x1] low high along_low along_high
            }
            # every track whose wire would touch the pad or come within the spacing of it
            set first ""
            set last ""
            set index [expr {max(0, int(floor(double($low - $spacing - $half - $origin) / $step)))}]
            set end [expr {min($count - 1, int(ceil(double($high + $spacing + $half - $origin) / $step)))}]
            for {} {$index <= $end} {incr index} {
                set track [expr {$origin + $index * $step}]
                if {$track + $half <= $low - $spacing || $track - $half >= $high + $spacing} continue
                if {$first eq ""} { set first $track }
                set last $track
            }
            if {$first eq ""} continue
            # one obstruction over those tracks' wires, along the pad and the spacing either side
            set cross_low [expr {$first - $half}]
            set cross_high [expr {$last + $half}]
            set a0 [expr {$along_low - $spacing}]
            set a1 [expr {$along_high + $spacing}]
            if {$vertical} {
                lappend guards [odb::dbObstruction_create $block $layer $cross_low $a0 $cross_high $a1]
            } else {
                lappend guards [odb::dbObstruction_create $block $layer $a0 $cross_low $a1 $cross_high]
            }
            incr count_layer
        }
        puts "pdn guard: $count_layer $layer_name obstructions beside [dict size $pads] via stacks"
        if {!$count_layer} { error "pdn guard: no $layer_name track passes a pad within $spacing" }
    }
    return $guards
}

proc pdn_guard_remove {guards} {
    foreach guard $guards { odb::dbObstruction_destroy $guard }
    puts "pdn guard: [llength $guards] obstructions removed"
}
