set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists scan_first_port]} { set scan_first_port 0 }
set band [ord::microns_to_dbu 2.7]

proc scan_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# serpentine in bands of ten rows, west to east in even bands
proc band_order {flops direction} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        set along [expr {($row % 2 == 0) ? $x : -$x}]
        lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# flops grouped by clock net
# A chain steps from one clock gate's registers to another's only between groups. Stitched by
# location alone, most scan links joined registers on different gated branches, whose skew after
# global routing made them the bulk of the hold misses.
proc clock_group_order {flops direction} {
    set groups [dict create]
    foreach inst $flops {
        set clock_net [[$inst findITerm CLK] getNet]
        set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        dict lappend groups $key $inst
    }
    set keyed {}
    dict for {key members} $groups {
        set total 0
        foreach inst $members { incr total [lindex [$inst getLocation] 1] }
        lappend keyed [list [expr {$direction * $total / [llength $members]}] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order {*}[band_order [lindex $item 1] $direction]
    }
    return $order
}

# chains by location
# flops are cut into equal quarters by x, and each chain runs north up the west half of its quarter
# and back south down the east half, so that both its ports sit on the south edge
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [clock_group_order [lrange $strip 0 [expr {$half - 1}]] 1] [clock_group_order [lrange $strip $half end] -1]]

    set port "$scan_in_port\[[expr {$scan_first_port + $chain}]\]"
    set previous [scan_net [$block findBTerm $port] $port]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $previous
        set previous [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
    }
    # the last flop's QN may be a functional net with its own port, so the chain leaves through a buffer
    set out [$block findBTerm "$scan_out_port\[[expr {$scan_first_port + $chain}]\]"]
    set tied_net [$out getNet]
    $out disconnect

    # synthesis names the constant net of the tied-off port after the port, and a netlist written
    # later would then drive the port from that net's tie cell as well as from the chain
    if {$tied_net ne "NULL" && [string map {\\ {}} [$tied_net getName]] eq [$out getName]} { $tied_net rename "[$out getName]_tied" }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_[expr {$scan_first_port + $chain}]"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block "scan_out_net_[expr {$scan_first_port + $chain}]"]
    [$buffer findITerm Y] connect $out_net
    $out connect $out_net
    puts "scan: chain $chain has [llength $order] flops"
}

# tie cells that drove only the scan outputs
set unused {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            lappend unused $inst {}
        } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            lappend unused $inst $net
        }
    }
}
foreach {inst net} $unused {
    odb::dbInst_destroy $inst
    if {$net ne ""} { odb::dbNet_destroy $net }
}
