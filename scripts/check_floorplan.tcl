set level $::env(LEVEL)
set database $::env(ODB)
set synth_report [file join [file dirname $database] reports synth_stat.txt]
source flow/$level/settings.tcl

# targets of the specification for each level
set targets {
    hsp_bank {utilization 0.54 placed_max 0.70 halo 2.0 max_layer M5 chains 4 scan_link_mean 4.0 scan_long_share 0.005}
}
if {![dict exists $targets $level]} {
    puts "check_floorplan: no targets for level $level"
    exit 1
}
set target [dict get $targets $level]
if {![info exists scan_first_port]} { set scan_first_port 0 }

read_db $database
set block [ord::get_db_block]
set misses 0

proc miss {message} {
    puts "MISS $message"
    incr ::misses
}

proc pass {message} {
    puts "ok   $message"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# flow settings against the targets
if {abs($core_utilization - [dict get $target utilization]) > 1e-9} { miss "flow starts at utilization $core_utilization, target [dict get $target utilization]" }
if {$max_routing_layer ne [dict get $target max_layer]} { miss "flow routes up to $max_routing_layer, target [dict get $target max_layer]" }
if {$scan_chains != [dict get $target chains]} { miss "flow stitches $scan_chains chains, target [dict get $target chains]" }
if {$macro_halo_um < [dict get $target halo]} { miss "flow halo $macro_halo_um um, target [dict get $target halo]" }

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# outline and utilization
set ratio [expr {$core_width / $core_height}]
if {$ratio < 0.9 || $ratio > 1.1} { miss "core $core_width x $core_height um is not near-square" } else { pass [format "core %.3f x %.3f um" $core_width $core_height] }

set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# the starting utilization is that of the scan netlist, so each flop of synthesis counts as the
# scan flop that replaces it
set synth_area ""
if {[file exists $synth_report]} {
    set handle [open $synth_report]
    set report [read $handle]
    close $handle
    regexp {Chip area for (?:top )?module '\\?[^']*': ([0-9.]+)} $report -> synth_area
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
    set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    foreach {line flops master_name} [regexp -all -inline -line {^\s*([0-9]+)\s+\S+\s+(DFFHQNx[0-9]_ASAP7_75t_R)$} $report] {
        set master [[ord::get_db] findMaster $master_name]
        if {$synth_area ne ""} {
            set synth_area [expr {$synth_area + $flops * ($scan_area - [um [$master getWidth]] * [um [$master getHeight]])}]
        }
    }
}
if {$synth_area eq ""} {
    miss "no synthesized area in $synth_report"
} else {
    set start [expr {($synth_area + $macro_area) / $core_area}]
    if {abs($start - $core_utilization) > 0.005} {
        miss [format "starting utilization %.3f, target %.3f" $start $core_utilization]
    } else {
        pass [format "starting utilization %.3f from %.1f um2 of scan netlist cells and %.1f um2 of macros" $start $synth_area $macro_area]
    }
}
set placed_area $macro_area
foreach inst $cells {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
if {$placed > [dict get $target placed_max]} { miss [format "placed utilization %.3f above %.2f" $placed [dict get $target placed_max]] } else { pass [format "placed utilization %.3f" $placed] }

# placement status
set unplaced 0
foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} { miss "$unplaced instances unplaced" } else { pass "every instance placed" }

# macros: inside the core, pins on track, apart, with clear halos
set m4_tracks [lsort -integer [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]]
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set name [$inst getName]
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} { miss "$name outside the core" }
    set off_track 0
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[lsearch -exact -integer -sorted $m4_tracks $center] < 0} { incr off_track }
    }
    if {$off_track} { miss "$name has $off_track pins off the M4 tracks" } else { pass "$name: pins on the M4 tracks" }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} { miss "$name is not fixed ([$inst getPlacementStatus])" }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_um [$other getBBox]] u0 v0 u1 v1
        if {$u0 < $x1 - 1e-6 && $u1 > $x0 + 1e-6 && $v0 < $y1 - 1e-6 && $v1 > $y0 + 1e-6} { miss "$name overlaps [$other getName]" }
    }
}
set intruders 0
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] u0 v0 u1 v1
        if {$x0 < $u1 + $macro_halo_um - 1e-6 && $x1 > $u0 - $macro_halo_um + 1e-6 &&
            $y0 < $v1 + $macro_halo_um - 1e-6 && $y1 > $v0 - $macro_halo_um + 1e-6} {
            incr intruders
            if {$intruders <= 5} { miss "[$inst getName] inside the halo of [$macro getName]" }
        }
    }
}
if {!$intruders} { pass "macro halos of $macro_halo_um um clear" }

# bank: data SRAMs in one row from the west edge, mirrored in pairs around their channels
proc by_master {name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $name} { lappend found [list [um [lindex [$inst getLocation] 0]] $inst] }
    }
    return [lmap item [lsort -real -index 0 $found] {lindex $item 1}]
}

proc pin_side {inst} {
    # fakeram pins lie on the west side in R0
    switch [$inst getOrient] {
        R0 - MX { return west }
        MY - R180 { return east }
        default { return other }
    }
}

if {$level eq "hsp_bank"} {
    set data [by_master fakeram_256x128]
    set tag [by_master fakeram7_64x256]
    if {[llength $data] != 4} { miss "[llength $data] data SRAMs, expected 4" }
    if {[llength $tag] != 1} { miss "[llength $tag] tag SRAMs, expected 1" }
    set row_y ""
    set previous_x1 ""
    set index 0
    foreach inst $data {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set name [$inst getName]
        if {$row_y eq ""} { set row_y $y0 }
        if {abs($y0 - $row_y) > 1e-6} { miss "$name is out of the data SRAM row" }
        set side [pin_side $inst]
        set wanted [expr {$index % 2 == 0 ? "east" : "west"}]
        if {$side ne $wanted} { miss "$name ([$inst getOrient]) has its pins on the $side, expected $wanted" }
        if {$index == 0 && abs($x0 - $core_x0) > 1e-6} { miss "$name is not at the west edge of the core" }
        if {$index % 2 == 1 && $x0 - $previous_x1 < 2 * $macro_halo_um} { miss "$name pins face a channel of [expr {$x0 - $previous_x1}] um" }
        if {$index == 2 && abs($x0 - $previous_x1) > 1e-6} { miss "$name does not abut its neighbour back to back" }
        set previous_x1 $x1
        incr index
    }
    if {$index == 4} { pass "data SRAMs in one row at the west edge, pins facing their channels ([join [lmap inst $data {$inst getOrient}] { }])" }
    foreach inst $tag {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {[pin_side $inst] ne "west"} { miss "tag SRAM pins face [pin_side $inst], not the logic to the west" }
        if {$core_x1 - $x1 > 0.15 * $core_width} { miss "tag SRAM is [expr {$core_x1 - $x1}] um from the east edge" }
        if {$x0 < $previous_x1} { miss "tag SRAM overlaps the data SRAM row in x" }
        if {[pin_side $inst] eq "west" && $core_x1 - $x1 <= 0.15 * $core_width} { pass [format "tag SRAM %s, %.1f um from the east edge" [$inst getOrient] [expr {$core_x1 - $x1}]] }
    }

    # crossbar pins on the east edge by channel, control pins on the south edge
    set control {clk rst_n scan_en scan_in scan_out}
    set east {}
    set wrong 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        regexp {^([a-z]+)_} $name -> channel
        set base [regsub {\[[0-9]+\]$} $name {}]
        lassign [$term getFirstPinLocation] placed x y
        if {!$placed} { miss "pin $name unplaced"; incr wrong; continue }
        set x [um $x]
        set y [um $y]
        if {$base in $control} {
            if {abs($y - $die_y0) > 0.05} { miss "control pin $name not on the south edge"; incr wrong }
            continue
        }
        if {abs($x - $die_x1) > 0.05} { incr wrong; if {$wrong <= 5} { miss "crossbar pin $name not on the east edge ($x, $y)" }; continue }
        if {$base in {fill_line rd_line}} { set channel line }
        lappend east [list $y $channel]
    }
    set seen {}
    set current ""
    foreach item [lsort -real -index 0 $east] {
        set channel [lindex $item 1]
        if {$channel eq $current} continue
        if {$channel in $seen} { miss "channel $channel is split along the east edge"; incr wrong }
        lappend seen $channel
        set current $channel
    }
    if {!$wrong} { pass "[llength $east] crossbar pins on the east edge in [llength $seen] channel groups, control pins on the south edge" }
}

# scan chains
proc chain_loads {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$term getMTerm] getName] eq "SI"} { lappend loads $term }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        foreach term [$current getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend loads $term }
        }
    }
    return $loads
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set plain_flops 0
foreach inst $cells {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain_flops }
}
if {$plain_flops} { miss "$plain_flops flops without scan" }

set stitched 0
set lengths {}
set link_total 0.0
set long_links 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set start [$block findBTerm "$scan_in_port\[$port\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} { miss "chain $chain has no $scan_in_port\[$port\]"; continue }
    set net [$start getNet]
    set length 0
    set ended ""
    while {1} {
        set flops {}
        set outputs {}
        foreach load [chain_loads $net] {
            if {[string match *dbITerm* $load]} { lappend flops [$load getInst] } else { lappend outputs [$load getName] }
        }
        if {[llength $flops] > 1} { miss "chain $chain forks after $length flops"; break }
        if {[llength $flops] == 1} {
            incr length
            lassign [[lindex $flops 0] getLocation] x y
            if {$length > 1} {
                set link [um [expr {abs($x - $previous_x) + abs($y - $previous_y)}]]
                set link_total [expr {$link_total + $link}]
                if {$link > 50.0} { incr long_links }
            }
            lassign [list $x $y] previous_x previous_y
            if {$length > $scan_flops} { miss "chain $chain loops"; break }
            set net [[[lindex $flops 0] findITerm QN] getNet]
            if {$net eq "NULL"} { miss "chain $chain stops at [[lindex $flops 0] getName]"; break }
            continue
        }
        set ended [join $outputs]
        break
    }
    # the last flop may also drive functional outputs through its own inverters, but the scan output
    # must be among its loads and must not share a net with another port
    set end [$block findBTerm "$scan_out_port\[$port\]"]
    if {[lsearch -exact $outputs "$scan_out_port\[$port\]"] < 0} {
        miss "chain $chain ends at '$ended' after $length flops, not at $scan_out_port\[$port\]"
    } elseif {[llength [[$end getNet] getBTerms]] != 1} {
        miss "$scan_out_port\[$port\] shares its net with [lmap term [[$end getNet] getBTerms] {$term getName}]"
    }
    lappend lengths $length
    incr stitched $length
}
if {[llength $lengths] == $scan_chains && $stitched == $scan_flops} {
    pass "$scan_chains chains of [join $lengths {, }] flops cover all $scan_flops scan flops"
} else {
    miss "chains hold $stitched of $scan_flops scan flops ([join $lengths {, }])"
}

# scan links
# a chain in band order steps a few microns from flop to flop, and a link over 50 um is rare
set links [expr {$stitched - [llength $lengths]}]
if {$links <= 0} {
    miss "no scan links to measure"
} else {
    set mean [expr {$link_total / $links}]
    set summary [format "scan links: %.1f mm in all, mean %.2f um, %d over 50 um" [expr {$link_total / 1000.0}] $mean $long_links]
    if {$mean > [dict get $target scan_link_mean] || $long_links > [dict get $target scan_long_share] * $links} {
        miss "$summary (at most [dict get $target scan_link_mean] um mean and [expr {100 * [dict get $target scan_long_share]}]% over 50 um)"
    } else {
        pass $summary
    }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chain lengths differ by more than one flop"
}

# routing layers
set top_level [[[ord::get_db] getTech] findLayer [dict get $target max_layer]]
set too_high 0
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
                incr too_high
                if {$too_high <= 5} { miss "pin [$term getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } elseif {[$box getBlockVia] ne "NULL"} {
                set layer [[$box getBlockVia] getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
                incr too_high
                if {$too_high <= 5} { miss "supply wire of [$net getName] on [$layer getName]" }
            }
        }
    }
}
set supply_pins 0
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq [dict get $target max_layer]} { incr supply_pins }
        }
    }
}
if {!$supply_pins} { miss "no supply pins on [dict get $target max_layer]" }
if {!$too_high} { pass "pins and supply wires within [dict get $target max_layer], $supply_pins supply pin shapes on it" }

if {$misses} {
    puts "check_floorplan: $misses misses in $database"
    exit 1
}
puts "check_floorplan: all targets met in $database"
exit 0
