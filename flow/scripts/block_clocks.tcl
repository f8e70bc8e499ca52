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
