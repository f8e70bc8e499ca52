# Threshold ECO, second session: the swaps that flow/scripts/vt_eco.tcl chose are made on the
# routed database as the router wrote it, with its patches, and nothing is extracted here. Each
# cell keeps its footprint and pin shapes, so no wire changes. The drivers that it sized up
# (flow/scripts/slew_size.tcl) take their new cell and shift in their row into free sites, and
# the router then runs again on the routed database, which keeps its wires and routes the nets
# whose pins moved.
set out_dir $::env(FLOW_OUT)
set level $::env(LEVEL)
source flow/$level/settings.tcl
if {![info exists clock_min_routing_layer]} { set clock_min_routing_layer M4 }
read_db $out_dir/[expr {[info exists ::env(VT_ECO_SOURCE)] ? $::env(VT_ECO_SOURCE) : "5_route"}].odb
set block [ord::get_db_block]
set count 0
set handle [open $out_dir/5_2_vt_eco_swaps.txt]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "vt eco: cannot swap $name to $master_name" }
    set old [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]} {
        error "vt eco: $name would change cell, $old to $master_name"
    }
    # the tree's buffers keep the dont_touch mark in the routed database, which odb holds
    # against a new master too; the clock balance's swaps lift it for the swap alone
    set protected [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} { error "vt eco: swapMaster failed on $name" }
    $inst setDoNotTouch $protected
    incr count
}
close $handle
puts "vt eco: $count swaps made on the routed database"

set sizes 0
set unrouted 0
set handle [open $out_dir/5_2_vt_eco_sizes.txt]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name shift
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "vt eco: cannot size $name to $master_name" }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    if {![$inst swapMaster $master]} { error "vt eco: swapMaster failed on $name" }
    # The nets on the sized cell lose their wires, so that the router routes them again from
    # their guides: kept, a wire can end on a spot that the new cell's pin no longer covers, and
    # the router, which repairs spacing on kept wires, does not check that they connect (B34r:
    # place9359, BUFx2 to BUFx3 in place, left its net open to one of its loads).
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    incr sizes
}
close $handle
puts "vt eco: $sizes drivers sized up on the routed database, $unrouted of their nets to route again"
# The router runs again where cells were sized, or where a level asks for it (vt_eco_route_passes,
# with its reason there). It keeps the other routed wires and routes the sized cells' nets in its
# first pass; the passes after it work on the markers that it finds, the detailed route's own
# among them, with its search and repair schedule started afresh.
# A run that must end sooner bounds the passes from its environment, and its record says so; with
# none, no cell is sized and the router does not run.
set passes [expr {[info exists vt_eco_route_passes] ? $vt_eco_route_passes : 5}]
if {[info exists ::env(VT_ECO_ROUTE_PASSES)]} { set passes $::env(VT_ECO_ROUTE_PASSES) }
if {$sizes && !$passes} { error "vt eco: $sizes drivers sized with no router passes to route their nets" }
if {$passes && ($sizes || [info exists vt_eco_route_passes])} {
    check_placement
    read_guides $out_dir/5_1_global_route.guide
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
    # On a routed block the router can stop with DRT-1231 on a pin without an access point, on a
    # cell that the ECO did not touch (B41's rerun: fill_line_in[156]_reg/SE, in the first pass,
    # with swaps alone and with sizes alone). The router writes nothing before it stops, so the
    # nets of the cell that it names lose their wires and it runs again, up to
    # vt_eco_route_attempts times. The error's own text is the message id alone, so the router's
    # log is kept to find the pin.
    set attempts [expr {[info exists vt_eco_route_attempts] ? $vt_eco_route_attempts : 8}]
    set retry_nets {}
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $out_dir/reports/5_2_vt_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1} message]
        set route_log [utl::teeStringEnd]
        if {!$failed} break
        set message [join [concat [list $message] [regexp -all -inline -line {^.*DRT-1231.*$} $route_log]] "; "]
        set cleared 0
        foreach {match inst_name} [regexp -all -inline {Pin (\S+)/[A-Za-z0-9_]+ does not have} $message] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} continue
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                lappend retry_nets $net
                incr cleared
            }
        }
        if {$attempt >= $attempts || ![string match *DRT-1231* $message] || !$cleared} { error "vt eco: detailed route failed: $message" }
        puts "vt eco: detailed route stopped, attempt $attempt ($message), wires of $cleared nets destroyed"
    }
    # every net of a sized cell has wires again
    foreach line [split [read [set handle [open $out_dir/5_2_vt_eco_sizes.txt]]] \n] {
        if {[string trim $line] eq ""} continue
        foreach term [[$block findInst [lindex $line 0]] getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] eq "NULL"} { error "vt eco: net [$net getName] of [lindex $line 0] was not routed again" }
        }
    }
    close $handle
    foreach net $retry_nets {
        if {[$net getWire] eq "NULL"} { error "vt eco: net [$net getName], unrouted for a retry, was not routed again" }
    }
}
write_db $out_dir/5_2_vt_eco.odb
