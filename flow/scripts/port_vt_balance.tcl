# Port registers balanced on the routed tree by the threshold of its buffers
# The tree stage balances the port registers on placement estimates (port_balance.tcl), and on the
# routed tree they moved again: in B34 the fill gate's 26 leaves came 39 to 60 ps after the mean
# clock arrival of all the bank's registers at SS on the flow's extraction (sign-off: 58.8 ps,
# 156 of 1,613 port registers over its 44.45 ps), and in B36, aimed 35 ps earlier at the tree
# stage, 7 to 37 ps before it. The shift follows the routed tree's shape, so it is mended here,
# after routing. Adding cells to a routed tree needs the router again (the ECO round's full
# reroute lost its timing repair, run B32); a buffer that changes threshold keeps its footprint
# and pin shapes, so no wire changes.
#
# Each round takes the port registers whose clock arrives more than window_ps after the mean
# clock arrival of all registers at SS (the origin of the port budgets and of sign-off's window)
# and, for each, the highest cell on its clock path (buffer, inverter or clock gate) below which
# every port register is late by more than half the window; that cell moves one flavour faster,
# RVT to LVT or LVT to SLVT. No cell below which a port register is early or near the mean is
# touched, so early registers can't be mended here: the tree has no slower flavour than RVT.
# A round that leaves the furthest port register further from the mean, or worst hold at SS or
# FF below zero and below where the round started, is taken back, and the balancing ends.
# Needs the dict port_registers (name to instance); returns the swaps as a list of instances and
# their old masters.

proc port_vt_faster {name} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

proc port_vt_worst_hold {} {
    set worst 1e12
    foreach scene {SS FF} {
        set worst [expr {min($worst, 1e12 * [sta::worst_slack_scene [sta::find_scene $scene] min])}]
    }
    return $worst
}

# the mean clock arrival of all registers at SS, in ps
proc port_vt_mean {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    if {!$count} { error "port vt balance: no register found" }
    return [expr {$sum / $count}]
}

# each port register's arrival less the mean, as a dict
proc port_vt_deviations {registers} {
    set mean [port_vt_mean]
    set deviations {}
    dict for {name inst} $registers {
        dict set deviations $name [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
    }
    return $deviations
}

proc port_vt_furthest {deviations} {
    set worst 0.0
    dict for {name value} $deviations { set worst [expr {max($worst, abs($value))}] }
    return $worst
}

# the clock cells above a register, from its leaf driver up to the clock port
proc port_vt_chain {inst} {
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            lappend chain $cell
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend chain $cell
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return $chain
}

proc port_vt_balance {registers window_ps} {
    # port registers below each clock cell
    set below {}
    set chains {}
    dict for {name inst} $registers {
        set chain [port_vt_chain $inst]
        dict set chains $name $chain
        foreach cell $chain { dict lappend below [$cell getName] $name }
    }
    set swaps {}
    set floor [expr {min(0.0, [port_vt_worst_hold])}]
    for {set round 1} {$round <= 8} {incr round} {
        set deviations [port_vt_deviations $registers]
        set furthest [port_vt_furthest $deviations]
        set late [dict filter $deviations script {name value} {expr {$value > $window_ps}}]
        puts [format "port vt balance: round %d, port registers up to %.1f ps from the mean, %d more than %.1f ps late" \
            $round $furthest [dict size $late] $window_ps]
        if {![dict size $late]} break
        # the highest cell above each late register with only late registers below it
        set chosen {}
        dict for {name value} $late {
            set pick ""
            foreach cell [dict get $chains $name] {
                set all_late 1
                foreach other [dict get $below [$cell getName]] {
                    if {[dict get $deviations $other] <= 0.5 * $window_ps} { set all_late 0; break }
                }
                if {!$all_late} break
                if {[port_vt_faster [[$cell getMaster] getName]] ne ""} { set pick $cell }
            }
            if {$pick ne ""} { dict set chosen [$pick getName] $pick }
        }
        if {![dict size $chosen]} {
            puts "port vt balance: no faster flavour left above the late registers; balancing ends"
            break
        }
        set hold_before [port_vt_worst_hold]
        set step {}
        dict for {name cell} $chosen {
            set master [[$cell getMaster] getName]
            set faster [port_vt_faster $master]
            if {[[ord::get_db] findMaster $faster] eq "NULL"} continue
            replace_cell $name $faster
            lappend step $cell $master
        }
        if {![llength $step]} break
        set now [port_vt_furthest [port_vt_deviations $registers]]
        set hold [port_vt_worst_hold]
        if {$now > $furthest || ($hold < $floor && $hold < $hold_before)} {
            foreach {cell master} $step { replace_cell [$cell getName] $master }
            puts [format "port vt balance: round %d's %d swaps would leave the furthest port register at %.1f ps and hold at %.1f ps; taken back, balancing ends" \
                $round [expr {[llength $step] / 2}] $now $hold]
            break
        }
        lappend swaps {*}$step
        puts [format "port vt balance: round %d, %d cells one flavour faster (%s), furthest port register now %.1f ps from the mean, worst hold %.1f ps" \
            $round [expr {[llength $step] / 2}] [join [lrange [dict keys $chosen] 0 3] {, }] $now $hold]
    }
    set deviations [port_vt_deviations $registers]
    set early [llength [dict keys [dict filter $deviations script {name value} {expr {$value < -$window_ps}}]]]
    puts [format "port vt balance: port registers now up to %.1f ps from the mean at SS, %d more than %.1f ps early" \
        [port_vt_furthest $deviations] $early $window_ps]
    return $swaps
}
