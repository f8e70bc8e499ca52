# Clock pins of hardened blocks, shared by the tree and global-route stages of a level that has them.
# A block's port budgets count from the mean clock arrival at its own registers, so its clock pin
# must lead the top's mean register arrival by that mean. The block's views give only the minimum
# and maximum clock tree paths, whose midpoint need not be the mean (B27 at SS: 354.0 ps against a
# mean of 359.5 ps). The block flow therefore writes its mean register arrival beside each view
# (NAME_clock_CORNER.txt, by flow/scripts/abstract.tcl), and the midpoint serves only where that
# file is missing.
proc block_insertion {master lib} {
    set mean_file [file join [file dirname $lib] ${master}_clock_SS.txt]
    if {[file exists $mean_file]} {
        set channel [open $mean_file]
        set value [string trim [read $channel]]
        close $channel
        if {![string is double -strict $value]} { error "block clocks: no number in $mean_file" }
        puts "block clocks: $master mean register arrival $value ps at SS, from $mean_file"
        return $value
    }
    set channel [open $lib]
    set view [read $channel]
    close $channel
    set insertion 0.0
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[0-9.\]+)\"" $view -> value]} {
            error "block clocks: no $kind clock tree path for $master in $lib"
        }
        set insertion [expr {$insertion + $value / 2}]
    }
    puts "block clocks: $master insertion $insertion ps at SS, the midpoint of its view's clock tree paths"
    return $insertion
}

proc driven_from_root {net} {
    while {[$net getName] ne $::clock_root_net} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 1
}

proc register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# free-running tree nets with their driver's arrival and place, the blocks' own clock nets left out
proc free_running_taps {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || ![driven_from_root $net]} continue
        set driver [[$net getFirstOutput] getInst]
        if {[string match *_clock_buffer [$driver getName]]} continue
        lassign [$driver getLocation] x y
        lappend taps [list $net [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $x $y]
    }
    return $taps
}

# Hardened blocks' clock pins tapped again on global-route parasitics
# The tree stage taps each block's pin on placement estimates. On global-route parasitics the
# banks' pins came 290 to 300 ps later than there, the top's registers about 110 ps later, since
# the banks' taps hang on long nets across the bank columns; the banks were then clocked about
# 170 ps after the top's mean, and their read data missed setup by up to 338 ps (run T24). Each
# pin further than window_ps from its target moves to the free-running net whose arrival, with
# the measured stage from the old tap and 0.35 ps for each um of added distance, comes nearest,
# in up to three passes with the routes and parasitics renewed after each.
proc retap_block_clocks {extra_libs window_ps} {
    set block [ord::get_db_block]
    set items {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set master [[$inst getMaster] getName]
        set index [lsearch -glob $extra_libs "*/${master}_SS.lib"]
        if {$index < 0} continue
        set buffer [$block findInst "[$inst getName]_clock_buffer"]
        if {$buffer eq "NULL"} { error "block clocks: [$inst getName] has no clock buffer" }
        lappend items [list $inst $buffer [block_insertion $master [lindex $extra_libs $index]]]
    }
    if {![llength $items]} return
    for {set pass 1} {$pass <= 3} {incr pass} {
        set mean [register_mean_arrival]
        set taps [free_running_taps]
        set moves {}
        foreach item $items {
            lassign $item inst buffer insertion
            set pin [get_pins [$inst getName]/clk]
            set arrival [get_property $pin arrival_max_rise]
            set target [expr {$mean - $insertion}]
            set error [expr {$arrival - $target}]
            puts [format "block clocks: pass %d, %s clock pin at %.1f ps for %.1f (top registers' mean %.1f ps)" \
                $pass [$inst getName] $arrival $target $mean]
            if {abs($error) <= $window_ps} continue
            set tap_net [[$buffer findITerm A] getNet]
            set tap_driver [[$tap_net getFirstOutput] getInst]
            set tap_arrival [get_property [get_pins [$tap_driver getName]/Y] arrival_max_rise]
            lassign [$buffer getLocation] buffer_x buffer_y
            lassign [$tap_driver getLocation] x y
            set length_now [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
            set stage [expr {$arrival - $tap_arrival}]
            set best ""
            foreach tap $taps {
                lassign $tap net tap_net_arrival x y
                set length [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
                set estimate [expr {$tap_net_arrival + $stage + 0.35 * ($length - $length_now)}]
                set cost [expr {abs($estimate - $target) + 0.2 * $length}]
                if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $estimate] }
            }
            if {[lindex $best 0] eq $tap_net} continue
            lappend moves [list $buffer [lindex $best 0]]
            puts [format "block clocks: pass %d, %s moves from %s to %s, estimate %.1f ps" $pass [$inst getName] \
                [$tap_net getName] [[lindex $best 0] getName] [lindex $best 2]]
        }
        if {![llength $moves]} break
        global_route -start_incremental
        foreach move $moves {
            lassign $move buffer net
            # the clock buffers are dont_touch (protect_clock_tree), which odb holds against a new connection too
            set protected [$buffer isDoNotTouch]
            $buffer setDoNotTouch 0
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
            $buffer setDoNotTouch $protected
        }
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
    }
}
