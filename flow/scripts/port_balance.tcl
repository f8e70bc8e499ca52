# Port registers balanced by their clock gates and leaves, shared by the levels.
# A level's flow/LEVEL/port_clocks.tcl collects its port registers into the dict port_registers
# (name to instance) and sources this file. The target is the registers' own mean arrival at SS,
# or port_clock_target (ps) where the level sets it. Gates whose port registers arrive early by
# more than port_clock_window_ps get BUFx2 cells on their clock pin, late ones an earlier tap; then
# early leaves and single registers get BUFx2 cells ahead of them.

set delay_cell BUFx2_ASAP7_75t_R

# the clock gate above a register, through the tree's buffers
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} { return $source }
        if {![string match BUF* $master]} break
        set net [[$source findITerm A] getNet]
    }
    return ""
}

proc register_count {gate} {
    set count 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                incr count
            } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $count
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# gates that drive port registers and little else
set port_gates {}
dict for {name inst} $port_registers {
    set gate [clock_gate_of $inst]
    if {$gate ne ""} { dict lappend port_gates [$gate getName] $inst }
}
dict for {name members} $port_gates {
    set gate [$block findInst $name]
    if {[llength $members] < 0.75 * [register_count $gate]} { dict unset port_gates $name }
}

proc port_spread {label} {
    set arrivals [lmap inst [dict values $::port_registers] {clock_arrival $inst}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
    puts [format "port_clocks: %s, %d port registers, mean %.1f ps, %.1f to %.1f ps, furthest %.1f ps from the mean" \
        $label [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]
    dict for {name members} $::port_gates {
        set gate_arrivals [lmap inst $members {clock_arrival $inst}]
        puts [format "port_clocks: %s, %d port registers, %.1f to %.1f ps, mean %.1f ps, clock pin %.1f ps" $name [llength $members] \
            [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals] \
            [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}] \
            [get_property [get_pins $name/CLK] arrival_max_rise]]
    }
    return $mean
}

# free-running tree nets that can feed a gate, reached from the clock port through buffers
proc free_running {net} {
    set root [[[ord::get_db_block] findBTerm clk] getNet]
    while {$net ne $root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 1
}
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![free_running $net]} continue
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend taps $net
}

# up to three rounds: early gates get buffers on their clock pin, late ones an earlier tap, and
# neither is turned the other way afterwards, so that no chain is left behind a moved pin
if {![info exists port_clock_estimate]} { set port_clock_estimate {estimate_parasitics -placement} }
set target [port_spread "before balancing"]
if {[info exists port_clock_target]} { set target $port_clock_target }
# A level may aim the registers of some gates earlier or later than the others
# (port_clock_gate_offsets_ps: gate instance name to offset in ps), where the routed tree is
# known to move them against the rest, with its reason in the level's settings.
proc gate_offset {name} {
    if {[info exists ::port_clock_gate_offsets_ps] && [dict exists $::port_clock_gate_offsets_ps $name]} {
        return [dict get $::port_clock_gate_offsets_ps $name]
    }
    return 0.0
}
set moves {}
for {set round 1} {$round <= 3} {incr round} {
    set changes 0
    dict for {name members} $port_gates {
        set mean [expr {[tcl::mathop::+ {*}[lmap inst $members {clock_arrival $inst}]] / [llength $members]}]
        set error [expr {$mean - $target - [gate_offset $name]}]
        if {abs($error) <= $port_clock_window_ps} continue
        set gate [$block findInst $name]
        set clock_pin [get_pins $name/CLK]
        set arrival [get_property $clock_pin arrival_max_rise]
        lassign [expr {[dict exists $moves $name] ? [dict get $moves $name] : {none 0 0.0 0.0}}] kind count first correction

        if {$error < 0 && $kind ne "tap"} {
            # a BUFx2 stage with its short wire, about 30 ps at SS, then as measured on this gate
            set stage [expr {$count ? ($arrival - $first) / $count : 30.0}]
            set more [expr {int(round(-$error / max($stage, 5.0)))}]
            if {$more < 1} continue
            if {!$count} { set first $arrival }
            for {set index 0} {$index < $more} {incr index} {
                insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
                    -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] \
                    -buffer_name "[flat_name $name]_port_delay" -net_name "[flat_name $name]_port_delay_net"
            }
            dict set moves $name [list chain [expr {$count + $more}] $first 0.0]
            puts [format "port_clocks: round %d, %s %.1f ps early, %d more buffers on its clock pin" $round $name [expr {-$error}] $more]
            incr changes
            continue
        }
        if {$error < 0 || $kind eq "chain"} continue

        # a BUF stage's output arrival plus its wire to the gate, corrected by what the last move missed
        set wanted [expr {$arrival - $error}]
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        foreach net $taps {
            set driver [[$net getFirstOutput] getInst]
            lassign [$driver getLocation] x y
            set length [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
            set estimate [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + 0.35 * $length + $correction}]
            set cost [expr {abs($estimate - $wanted) + 0.2 * $length}]
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $estimate] }
        }
        set term [$gate findITerm CLK]
        if {[lindex $best 0] eq [$term getNet]} continue
        $term disconnect
        $term connect [lindex $best 0]
        {*}$port_clock_estimate
        set measured [get_property $clock_pin arrival_max_rise]
        dict set moves $name [list tap 0 0.0 [expr {$correction + $measured - [lindex $best 2]}]]
        puts [format "port_clocks: round %d, %s %.1f ps late, fed from %s, clock pin %.1f ps for %.1f" $round $name $error \
            [[lindex $best 0] getName] $measured $wanted]
        incr changes
    }
    {*}$port_clock_estimate
    if {!$changes} break
}
port_spread "after balancing the gates"

# leaves of port registers balanced in turn
# Below the fill gate, its 521 registers spread over 70 ps, because its leaves sit at different
# depths and distances from the gate. A leaf that drives only port registers and arrives early gets
# buffers ahead of its driver. Late leaves are left as they are, since the early ones raise the mean.
set port_leaves {}
dict for {name inst} $port_registers {
    set net [[$inst findITerm CLK] getNet]
    dict lappend port_leaves [$net getName] $inst
}
dict for {name members} $port_leaves {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [llength $members] < [$net getITermCount] - 1} {
        dict unset port_leaves $name
    }
}
for {set round 1} {$round <= 3} {incr round} {
    set target [port_spread "leaves, round $round"]
    if {[info exists port_clock_target]} { set target $port_clock_target }
    set delayed 0
    dict for {name members} $port_leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap inst $members {clock_arrival $inst}]] / [llength $members]}]
        set gate [clock_gate_of [lindex $members 0]]
        set leaf_target [expr {$target + ($gate eq "" ? 0.0 : [gate_offset [$gate getName]])}]
        set more [expr {int(round(($leaf_target - $mean) / 30.0))}]
        if {$leaf_target - $mean <= $port_clock_window_ps || $more < 1} continue
        set driver [[[$block findNet $name] getFirstOutput] getInst]
        for {set index 0} {$index < $more} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$driver getName]/A] \
                -location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}] \
                -buffer_name "[flat_name $name]_port_delay" -net_name "[flat_name $name]_port_delay_net"
        }
        incr delayed $more
    }

    # a port register that the tree builder hung on a branch net among leaf buffers
    set single 0
    dict for {name inst} $port_registers {
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $port_leaves [$net getName]]} continue
        set more [expr {int(round(($target - [clock_arrival $inst]) / 30.0))}]
        if {$target - [clock_arrival $inst] <= $port_clock_window_ps || $more < 1} continue
        for {set index 0} {$index < $more} {incr index} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/CLK] \
                -location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] \
                -buffer_name "[flat_name $name]_port_delay" -net_name "[flat_name $name]_port_delay_net"
        }
        incr single $more
    }
    {*}$port_clock_estimate
    puts "port_clocks: round $round of leaves, $delayed buffers ahead of early leaves, $single on single registers"
    if {!$delayed && !$single} break
}
port_spread "after balancing the leaves"
