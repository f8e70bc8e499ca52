set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl
source flow/scripts/block_clocks.tcl

read_db $out_dir/3_place.odb
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# macro clock pins off the tree
# the tree builder puts macros on a tree of their own, which reaches them well before the
# registers, so they are taken off here and joined to the register tree afterwards
set macro_clocks {}
set port_clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[$term getNet] ne $port_clock_net} continue
        lappend macro_clocks $term
        $term disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# columns of hardened blocks kept clear of the tree
# A block's column has no rows, and a tree buffer that the builder puts in its channel or edge
# margin is moved up to half a column away by legalization, which widened the spread of the top's
# registers from 208 to 355 ps in a probe. Blockages over the columns make the builder put its
# buffers where rows are.
set column_blockages {}
set block_column_insts {}
foreach term $macro_clocks {
    if {[[[$term getInst] getMaster] getName] ni $macro_cells} { lappend block_column_insts [$term getInst] }
}
if {[llength $block_column_insts]} {
    set core [$block getCoreArea]
    foreach inst $block_column_insts {
        set box [$inst getBBox]
        set halo [ord::microns_to_dbu $macro_halo_um]
        lappend column_blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$core yMin] \
            [expr {[$box xMax] + $halo}] [$core yMax]]
    }
}

# wide clock gates split
# Below a gate of 512 registers the tree builder puts a tree of two or three levels, so the gate is
# clocked 250 to 390 ps ahead of its registers, and the enables that reach it from ports and from
# across the die missed setup by up to 214 ps (run T14). Where hardened blocks are present, every
# gate with more than 64 registers is copied, with the same inputs, once for each further 64
# registers in a band across its group, and each copy drives one band.
set split_gates {}
if {[llength $block_column_insts]} {
    set gate_fanout 64
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach term [$gated_net getITerms] {
            if {![$term isOutputSignal]} { lappend sinks $term }
        }
        set parts [expr {([llength $sinks] + $gate_fanout - 1) / $gate_fanout}]
        if {$parts < 2} continue
        set box [$gated_net getTermBBox]
        set axis [expr {[$box dy] > [$box dx] ? 2 : 1}]
        set sinks [lsort -integer -index 1 [lmap term $sinks {list $term [lindex [$term getAvgXY] $axis]}]]
        for {set part 1} {$part < $parts} {incr part} {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
            foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set part_net [odb::dbNet_create $block "[$gated_net getName]_part$part"]
            $part_net setSigType CLOCK
            [$copy findITerm GCLK] connect $part_net
            set first [expr {$part * [llength $sinks] / $parts}]
            set last [expr {($part + 1) * [llength $sinks] / $parts - 1}]
            set x 0
            set y 0
            foreach item [lrange $sinks $first $last] {
                set term [lindex $item 0]
                lassign [$term getAvgXY] ok term_x term_y
                incr x $term_x
                incr y $term_y
                $term disconnect
                $term connect $part_net
            }
            set count [expr {$last - $first + 1}]
            $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
            $copy setPlacementStatus PLACED
            lappend split_gates [$copy getName]
        }
        # the gate itself keeps the first band and moves to its centroid: left where the placer put
        # it for all its registers, its own part's first buffer saw up to 612 ps of slew (run T21)
        set x 0
        set y 0
        set count [expr {[llength $sinks] / $parts}]
        foreach item [lrange $sinks 0 [expr {$count - 1}]] {
            lassign [[lindex $item 0] getAvgXY] ok term_x term_y
            incr x $term_x
            incr y $term_y
        }
        $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
        lappend split_gates [$gate getName]
        puts "cts: [$gate getName] split into $parts gates of about [expr {[llength $sinks] / $parts}] registers"
    }
}

# slice roots
# Without them the builder's H-tree put its branch buffers in the spine, next to the blocked
# columns, and each fed leaf buffers in both strips and the spine across the columns (runs T20 and
# T21). Each slice's sinks now hang on a root buffer of their own at their centroid, so that every
# tree below it stays in its slice. The root is a master outside the tree's buffer list, because
# the builder skips a net that already holds one of its own buffers.
if {[llength $block_column_insts]} {
    set column_ranges {}
    foreach inst $block_column_insts {
        set box [$inst getBBox]
        set range [list [$box xMin] [$box xMax]]
        if {$range ni $column_ranges} { lappend column_ranges $range }
    }
    set column_ranges [lsort -integer -index 0 $column_ranges]
    set slice_sinks [dict create]
    foreach term [$port_clock_net getITerms] {
        if {[$term isOutputSignal]} continue
        lassign [$term getAvgXY] ok x y
        set slice 0
        foreach range $column_ranges { if {$x > [lindex $range 1]} { incr slice } }
        dict lappend slice_sinks $slice [list $term $x $y]
    }
    dict for {slice sinks} $slice_sinks {
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [ord::dbu_to_microns [expr {$sum_x / [llength $sinks]}]]
        set y [ord::dbu_to_microns [expr {$sum_y / [llength $sinks]}]]
        set pins [lmap sink $sinks {get_pins [[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]}]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
            -buffer_name clock_slice_$slice -net_name clock_slice_$slice
        [[lindex $sinks 0 0] getNet] setSigType CLOCK
        puts "cts: slice $slice root at $x $y um for [llength $sinks] sinks"
    }
}

# clock tree
# RVT buffers only; without the tree's non-default rule, since repair after the tree can stop on it (ODB-0445)
restrict_vt
repair_clock_inverters
set tree_args {}
if {[info exists cts_gate_clustering]} {
    lappend tree_args -macro_clustering_size [lindex $cts_gate_clustering 0] \
        -macro_clustering_max_diameter [lindex $cts_gate_clustering 1]
}
if {[info exists cts_buffer_distance_um]} {
    lappend tree_args -distance_between_buffers $cts_buffer_distance_um
}
set sink_clustering [expr {[info exists cts_sink_clustering] ? $cts_sink_clustering : {30 50}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size [lindex $sink_clustering 0] \
    -sink_clustering_max_diameter [lindex $sink_clustering 1] \
    -repair_clock_nets -apply_ndr none {*}$tree_args
foreach blockage $column_blockages { odb::dbBlockage_destroy $blockage }

# clock nets across a bank column
# The builder's branch points over a column are moved to the spine, so a spine buffer drove up to
# 14 leaf buffers in a strip over 570 um of wire. Each leaf stage then took 260 to 340 ps at
# placement and 655 ps on global-route parasitics, and hold at the scan inputs missed by 440 ps
# (run T20). Every clock net's loads across a column now hang on one repeater at the near edge of
# their strip or spine, so the crossing wire drives one pin.
if {[llength $block_column_insts]} {
    set column_ranges {}
    foreach inst $block_column_insts {
        set box [$inst getBBox]
        set range [list [$box xMin] [$box xMax]]
        if {$range ni $column_ranges} { lappend column_ranges $range }
    }
    set column_ranges [lsort -integer -index 0 $column_ranges]
    proc slice_of {x} {
        set slice 0
        foreach range $::column_ranges { if {$x > [lindex $range 1]} { incr slice } }
        return $slice
    }
    set repeater_margin [ord::microns_to_dbu [expr {$macro_halo_um + 2.0}]]
    set crossing_repeaters 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set driver_slice [slice_of $driver_x]
        set groups [dict create]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lassign [$term getAvgXY] ok x y
            set slice [slice_of $x]
            if {$slice != $driver_slice} { dict lappend groups $slice [list $term $y] }
        }
        dict for {slice loads} $groups {
            if {$slice < $driver_slice} {
                set x [expr {[lindex $column_ranges $slice 0] - $repeater_margin}]
            } else {
                set x [expr {[lindex $column_ranges [expr {$slice - 1}] 1] + $repeater_margin}]
            }
            set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
            set y [expr {min(max($driver_y, [lindex $ys 0]), [lindex $ys end])}]
            set pins [lmap load $loads {get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]}]
            set name "clock_crossing_$crossing_repeaters"
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_R -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
            incr crossing_repeaters
        }
    }
    foreach net [$block getNets] {
        if {[string match clock_crossing_* [$net getName]]} { $net setSigType CLOCK }
    }
    puts "cts: $crossing_repeaters repeaters on clock nets across a bank column"
}

# macro clock pins on the register tree
source flow/scripts/macro_clock_site.tcl
# each joins the leaf net whose driving buffer is nearest to its pin, among the leaves that no
# clock gate drives, since the macros take the free-running clock

set clock_root_net [[[$block findBTerm clk] getNet] getName]

# hardened blocks wait for the tree's timing
set block_clocks {}
set leaf_clocks {}
foreach term $macro_clocks {
    if {[[[$term getInst] getMaster] getName] in $macro_cells} {
        lappend leaf_clocks $term
    } else {
        lappend block_clocks $term
    }
}
set macro_clocks $leaf_clocks

foreach term $macro_clocks {
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver ""
        set registers 0
        foreach net_term [$net getITerms] {
            if {[$net_term isOutputSignal]} {
                set driver [$net_term getInst]
            } elseif {[string match SDFH* [[[$net_term getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || ![driven_from_root $net]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
            set leaf_driver $driver
        }
    }
    if {$best eq ""} { error "cts: no leaf clock net for [[$term getInst] getName]" }
    # A macro's clock pin takes 25 fF, about as much as 40 register clock pins. Hung on a leaf of
    # 22 registers it slowed that leaf's edges to 84 ps at TT against the specification's 60 ps
    # (run B27). Each macro therefore gets a BUFx12 of its own at the row site nearest its pin
    # beside a strap and outside the macros' halos, fed from the net that feeds the chosen leaf's buffer, so that it
    # is clocked at about the leaf's own arrival and the leaf keeps its registers' load alone.
    set parent [[$leaf_driver findITerm A] getNet]
    if {$parent eq "NULL"} { error "cts: leaf buffer [$leaf_driver getName] has no input net" }
    set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
    # the nearest row site near a strap and outside every macro's halo (flow/scripts/macro_clock_site.tcl)
    set site [macro_clock_site $block $buffer_master $pin_x $pin_y [ord::microns_to_dbu $macro_halo_um] \
        [ord::microns_to_dbu $macro_clock_feed_um]]
    # a macro may have more than one clock pin (a register file's read and write clocks)
    set macro_name [flat_name [[$term getInst] getName]_[[$term getMTerm] getName]]
    set buffer [odb::dbInst_create $block $buffer_master "${macro_name}_clock_buffer"]
    if {$buffer eq "NULL"} { error "cts: cannot create ${macro_name}_clock_buffer" }
    $buffer setLocation [lindex $site 0] [lindex $site 1]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "${macro_name}_clock"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $macro_net
    $term connect $macro_net
    puts [format "cts: %s/%s on its own buffer from %s (the parent of %s, %.1f um away), buffer %.1f um from the pin" \
        [[$term getInst] getName] [[$term getMTerm] getName] [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance] \
        [ord::dbu_to_microns [lindex $site 2]]]
}

# The tree builder places some buffers over the bank columns and channels, which have no rows.
# They are legalized now, with the placement stage's displacement limits, so that the bank taps
# and the repair below see the tree where it will stay.
if {[llength $block_clocks]} {
    detailed_placement -max_displacement $detailed_place_displacement_um
}

# propagated arrivals timed before the constraints
# The SDC counts the port delays from the register nearest the mean clock arrival. Read while the
# clock was still timed as ideal, it took a register 100 ps ahead of the mean at SS (run T15), and
# every port budget was off by that much.
if {[llength $block_clocks]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    report_worst_slack -max
}

# post-tree timing repair
# the SDC is read again so that the port delays count from the tree's mean arrival
read_constraints_propagated
if {[llength $block_clocks]} {
    puts "cts: port delays count from [array names ::clock_arrival::chosen]"
}

# scan enable setup
# sign-off holds scan_en at one value in each mode and never times it as data, while here its
# clock gate ends lose the whole insertion delay of their gated branches, so the flow keeps only
# its hold check
set_false_path -setup -from [get_ports $scan_enable_port]

estimate_parasitics -placement

# small gated branches delayed
# The gates of the west port's response and snoop queues are clocked early on the gates' own tree,
# while their enables come from the spine and the port registers, which the register tree clocks
# late, so the enables missed setup by up to 187 ps (run T15). Where an enable misses, the gate's
# clock pin gets a chain of buffers worth the miss, as far as the setup paths from its registers
# and the hold paths into their data pins allow. Without the hold limit the chains reached 400 ps
# and hold repair stopped at -86 ps (run T16). The tree builder ignores latencies set on pins, so
# the chain is built here.
if {[llength $block_clocks]} {
    set delay_cell BUFx2_ASAP7_75t_R
    set delayed_gates {}
    foreach gate [$block getInsts] {
        # split gates too: the builder clocked the output queue's parts up to 680 ps ahead of the
        # register tree, and their enables missed by up to 426 ps (run T21)
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set outputs {}
        set data_pins {}
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[$inst findITerm D] ne "NULL"} { lappend data_pins [get_pins [$inst getName]/D] }
                foreach inst_term [$inst getITerms] {
                    if {![$inst_term isOutputSignal] || [$inst_term getNet] eq "NULL"} continue
                    if {[string match BUF* [[$inst getMaster] getName]]} {
                        lappend nets [$inst_term getNet]
                    } else {
                        lappend outputs [get_pins [$inst getName]/[[$inst_term getMTerm] getName]]
                    }
                }
            }
        }
        set clock_pin [get_pins [$gate getName]/CLK]
        dict set delayed_gates $gate [list $outputs $data_pins [get_property $clock_pin arrival_max_rise] \
            [get_property $clock_pin arrival_min_rise] 0]
    }

    # up to three rounds, each measuring the stage delay of the chain so far at SS and FF
    set delay_stage_ps {25.0 12.0}
    for {set round 1} {$round <= 3} {incr round} {
        set additions {}
        dict for {gate item} $delayed_gates {
            lassign $item outputs data_pins late early count
            set clock_pin [get_pins [$gate getName]/CLK]
            set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
            set register_slack 1e3
            foreach pin $outputs { set register_slack [expr {min($register_slack, [get_property $pin slack_max])}] }
            set hold_slack 1e3
            foreach pin $data_pins { set hold_slack [expr {min($hold_slack, [get_property $pin slack_min])}] }
            if {$count} {
                set stage_late [expr {([get_property $clock_pin arrival_max_rise] - $late) / $count}]
                set stage_early [expr {([get_property $clock_pin arrival_min_rise] - $early) / $count}]
            } else {
                lassign $delay_stage_ps stage_late stage_early
            }
            set wanted [expr {min($setup_margin_ps - $enable_slack, $register_slack - $setup_margin_ps) / $stage_late}]
            set allowed [expr {($hold_slack - $hold_margin_ps) / $stage_early}]
            set more [expr {int(floor(min($wanted, $allowed)))}]
            if {$round == 1 && $enable_slack < 0} {
                puts [format "cts: %s enable slack %.1f ps, %.1f ps from its registers, hold %.1f ps at their data pins" \
                    [$gate getName] $enable_slack $register_slack $hold_slack]
            }
            if {$more < 1} continue
            lappend additions $gate $more
        }
        set added 0
        foreach {gate more} $additions {
            incr added $more
            for {set index 0} {$index < $more} {incr index} {
                insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$gate getName]/CLK] \
                    -location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}] \
                    -buffer_name "[flat_name [$gate getName]]_delay" -net_name "[flat_name [$gate getName]]_delay_net"
            }
            dict set delayed_gates $gate [lreplace [dict get $delayed_gates $gate] 4 4 [expr {[lindex [dict get $delayed_gates $gate] 4] + $more}]]
        }
        estimate_parasitics -placement
        puts "cts: round $round of gate delays, $added buffers"
        if {!$added} break
    }

    dict for {gate item} $delayed_gates {
        lassign $item outputs data_pins late early count
        if {!$count} continue
        set clock_pin [get_pins [$gate getName]/CLK]
        puts [format "cts: %s clock %.1f -> %.1f ps (SS) by %d buffers, enable slack %.1f ps" [$gate getName] $late \
            [get_property $clock_pin arrival_max_rise] $count [get_property [get_pins [$gate getName]/ENA] slack_max]]
    }
}

# hardened blocks on the tree
# A block's views carry its own tree, so its clock pin must lead the top's registers by that
# insertion delay (block_insertion in flow/scripts/block_clocks.tcl). Each pin gets a
# BUFx12 at the row site nearest to it, fed from the free-running tree net whose estimated
# arrival at the pin is nearest that target. The estimate is then corrected by the measured
# arrival, and the tap chosen again once.
if {[llength $block_clocks]} {
    set register_arrival [register_mean_arrival]
    set taps [free_running_taps]

    set block_buffers {}
    set block_targets {}
    set block_corrections {}
    foreach term $block_clocks {
        set inst [$term getInst]
        set lib [lindex $extra_libs [lsearch -glob $extra_libs "*/[[$inst getMaster] getName]_SS.lib"]]
        set insertion [block_insertion [[$inst getMaster] getName] $lib]
        lappend block_targets [expr {$register_arrival - $insertion}]
        lappend block_corrections 0.0

        set pin_box [$term getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set site ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [[[ord::get_db] findMaster BUFx12_ASAP7_75t_R] getWidth])}]
            set distance [expr {abs($x - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$site eq "" || $distance < [lindex $site 2]} { set site [list $x [$box yMin] $distance] }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] "[$inst getName]_clock_buffer"]
        $buffer setLocation [lindex $site 0] [lindex $site 1]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "[$inst getName]_clock"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $term connect $net
        lappend block_buffers $buffer
    }

    # a BUFx12 stage with its wire and the load it adds to its tap
    set stage_ps 110.0
    foreach pass {1 2} {
        foreach term $block_clocks buffer $block_buffers target $block_targets correction $block_corrections {
            lassign [$buffer getLocation] buffer_x buffer_y
            set best ""
            foreach tap $taps {
                lassign $tap net arrival x y
                set length [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
                set estimate [expr {$arrival + $stage_ps + 0.35 * $length + $correction}]
                set cost [expr {abs($estimate - $target) + 0.2 * $length}]
                if {$best eq "" || $cost < [lindex $best 1]} { set best [list $net $cost $estimate] }
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [lindex $best 0]
            puts [format "cts: pass %d, %s fed from %s, estimate %.1f ps for %.1f" $pass [[$term getInst] getName] \
                [[lindex $best 0] getName] [lindex $best 2] $target]
        }
        estimate_parasitics -placement
        set corrections {}
        foreach term $block_clocks target $block_targets correction $block_corrections {
            set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
            lappend corrections [expr {$correction + [get_property $pin arrival_max_rise] - $target}]
        }
        set block_corrections $corrections
    }
    detailed_placement -max_displacement $detailed_place_displacement_um
    estimate_parasitics -placement

    puts [format "cts: top registers' mean clock arrival %.1f ps at SS" $register_arrival]
    foreach term $block_clocks target $block_targets {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        puts [format "cts: %s clock pin at %.1f ps (SS) and %.1f ps (FF early), target %.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $target]
    }
}

# port registers balanced by their clock gates
# Sign-off holds the registers on port paths within a window around their mean arrival. In the
# bank nearly all of them sit below a few clock gates that drive only port registers, and the tree
# builder balanced those gates coarsely: the fill registers arrived about 75 ps after the line
# output registers and 100 ps after the lookup and snoop entries (run B24). A level that sets
# port_clock_window_ps balances them in its own port_clocks.tcl.
if {[info exists port_clock_window_ps]} {
    source flow/$level/port_clocks.tcl
}

report_corner_slacks "cts before repair"
report_clock_skew -setup
report_clock_skew -hold

set clock_cells [protect_clock_tree]
set clock_cell_masters [clock_masters $clock_cells]
release_vt

# long nets
# a level may cap the wire length of every net, so that long port nets get repeaters before
# routing detours them, or ask for design repair here (cts_design_repair), with its reason there
if {[info exists max_wire_length_um]} {
    repair_design -max_wire_length $max_wire_length_um -slew_margin 20 -cap_margin 20
} elseif {[info exists cts_design_repair] && $cts_design_repair} {
    repair_design -slew_margin 20 -cap_margin 20
}

repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning
repair_hold $hold_margin_ps
if {[file exists flow/$level/hold_buffers.tcl]} { source flow/$level/hold_buffers.tcl }
detailed_placement {*}[expr {[info exists detailed_place_displacement_um] ? [list -max_displacement $detailed_place_displacement_um] : {}}]
optimize_mirroring
check_placement -verbose
report_clock_changes $clock_cells $clock_cell_masters

estimate_parasitics -placement
report_corner_slacks "cts"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_mix
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $out_dir/reports/4_cts_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $out_dir/reports/4_cts_hold.txt
write_db $out_dir/4_cts.odb
