set flow_corners {SS FF TT}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

# the detailed route, or the database that ECO_SOURCE names (flow/flow.mk: the threshold ECO where
# a level runs the round after it)
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route"}]
read_db $out_dir/$eco_source.odb
read_constraints_propagated
set_false_path -setup -from [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# extraction
# the routed layout is extracted with the kit's rules, as in finishing and sign-off, and the one
# extraction is read for every corner, since the kit has a single set of rules. It runs in a
# session of its own (flow/scripts/extract.tcl): extraction takes the router's patches out of the
# session's database, which is the likely reason why, in two trials
# on T30's routed layout with the extraction in this session, the router's first pass stood at
# 595,802 and 706,182 markers after a tenth of the die.
proc read_extraction {name spef} {
    exec env EXTRACT_DB=$::out_dir/$name.odb EXTRACT_SPEF=$::out_dir/$spef.spef \
        openroad -no_init -exit -threads $::env(NUM_THREADS) flow/scripts/extract.tcl >@ stdout 2>@ stderr
    foreach corner $::flow_corners { read_spef -corner $corner $::out_dir/$spef.spef }
}

read_extraction $eco_source 5_3_eco_source
report_corner_slacks "eco, routed"
report_check_types -max_slew -max_capacitance -violators -scenes SS > $out_dir/reports/5_3_eco_electrical_before.txt
puts "eco: [sta::max_slew_violation_count] slew violations before repair"

# instances and connections before repair
# A cell that keeps its place and only changes threshold keeps its pin shapes, so its nets keep
# their wires. Any other change to a cell or to a net's pins costs the net its wires.
proc footprint {inst} {
    return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]]
}
proc connections {net} {
    return [lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]]
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [footprint $inst]] }
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [connections $net] }
}

global_route -start_incremental
release_vt
protect_clock_tree 0

# clock-pin slew at TT
# The specification limits clock-pin slew to 60 ps at TT, which no Liberty or SDC limit of the
# flow covers, and the tree's leaves reached 108 ps where their wires detour around the mouth
# blocks (run B23). Every tree buffer whose pins see more than the target at TT is sized up.
set clock_slew_target_ps 52
set buffer_sizes {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set typical [list [sta::find_scene TT]]

proc worst_load_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::typical max 0 2])}]
            }
        }
    }
    return $worst
}

set resized_clock_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set resized 0
    set over 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set size [lsearch $buffer_sizes [[[$driver getInst] getMaster] getName]]
        if {$size < 0 || [worst_load_slew $net] <= $clock_slew_target_ps} continue
        incr over
        if {$size == [llength $buffer_sizes] - 1} continue
        [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
        incr resized
    }
    puts "eco: clock slew pass $pass, $over clock nets over $clock_slew_target_ps ps at TT, $resized buffers sized up"
    incr resized_clock_buffers $resized
    if {!$resized} break
}

# slices balanced on the extracted tree, where a level asks for it (flow/scripts/slice_balance.tcl)
if {[info exists eco_slice_balance_window_ps]} {
    source flow/scripts/block_clocks.tcl
    source flow/scripts/slice_balance.tcl
    slice_balance $eco_slice_balance_window_ps
    foreach net [$block getNets] {
        if {[string match slice_delay_* [$net getName]] || [string match *_clock_delay_net* [$net getName]]} { $net setSigType CLOCK }
    }
}

# port registers balanced by their clock gates, on the extracted tree
# The nets that a move changes keep no parasitics until the second extraction, so nothing is
# estimated between the rounds.
if {[info exists port_clock_window_ps]} {
    set port_clock_estimate {}
    source flow/$level/port_clocks.tcl
}

# the balanced tree's timing, before repair; the nets that the balancing added have no parasitics
report_corner_slacks "eco, clock tree balanced"

# repair on extracted parasitics
# Nets that the repair creates or changes have no extracted parasitics until the second extraction
# (EST-0027), which then judges the round. Hold gets a wider margin than in the earlier stages,
# because hold inside the bank read 4 to 6 ps worse in flat timing than in the bank alone.
set clock_cells [protect_clock_tree]
set clock_cell_masters [clock_masters $clock_cells]
# a level may bound the repair (eco_setup_repair_args, eco_hold_repair_args), with its reason there
set eco_setup_args [expr {[info exists eco_setup_repair_args] ? $eco_setup_repair_args : {}}]
set eco_hold_args [expr {[info exists eco_hold_repair_args] ? $eco_hold_repair_args : {}}]
# a level may leave out the repair (eco_timing_repair 0) and keep the round to the clock tree,
# with its reason there
if {![info exists eco_timing_repair] || $eco_timing_repair} {
    puts "eco: design repair from [clock format [clock seconds] -format %T]"
    repair_design {*}[expr {[info exists max_wire_length_um] ? [list -max_wire_length $max_wire_length_um] : {}}] -slew_margin 20 -cap_margin 20
    # a level may leave setup to the threshold ECO (eco_setup_repair 0), with its reason there
    if {![info exists eco_setup_repair] || $eco_setup_repair} {
        puts "eco: setup repair from [clock format [clock seconds] -format %T]"
        repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning {*}$eco_setup_args
    } else {
        puts "eco: no setup repair in this round (eco_setup_repair 0)"
    }
    puts "eco: hold repair from [clock format [clock seconds] -format %T]"
    repair_hold [expr {$hold_margin_ps + 4}] {*}$eco_hold_args
    puts "eco: repair ended at [clock format [clock seconds] -format %T]"
} else {
    puts "eco: no design or timing repair in this round (eco_timing_repair 0)"
}
report_clock_changes $clock_cells $clock_cell_masters

# macro clock buffers beside a strap
# A buffer that the tree stage put on a row site far from every strap that reaches its row, or
# inside a macro's halo, moves to the site that the tree stage now gives it
# (flow/scripts/macro_clock_site.tcl); legalization below then puts it on a free site.
source flow/scripts/macro_clock_site.tcl
set eco_moved {}
set clock_keepouts [macro_clock_keepouts $block [ord::microns_to_dbu $macro_halo_um]]
set clock_straps [macro_clock_straps $block]
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match *_clock_buffer [$inst getName]]} continue
    set macro_pin ""
    foreach term [[$output getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] in $macro_cells} { set macro_pin $term }
    }
    if {$macro_pin eq ""} continue
    set box [$inst getBBox]
    if {[macro_clock_site_ok [$box xMin] [$box getDX] [$box yMin] [$box yMax] $clock_keepouts $clock_straps \
        [ord::microns_to_dbu $macro_clock_feed_um]]} continue
    set pin_box [$macro_pin getBBox]
    set site [macro_clock_site $block [$inst getMaster] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [ord::microns_to_dbu $macro_halo_um] \
        [ord::microns_to_dbu $macro_clock_feed_um]]
    lassign [$inst getLocation] x y
    $inst setLocation [lindex $site 0] [lindex $site 1]
    dict set eco_moved [$inst getName] 1
    puts [format "eco: %s moved beside a strap, from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [lindex $site 0]] [ord::dbu_to_microns [lindex $site 1]]]
}

# legalization of new, resized and moved cells only
set locked {}
set added 0
set resized_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized_cells
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $eco_moved $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "eco: $added cells added, $resized_cells resized, [expr {[dict size $before] + $added - [llength [$block getInsts]]}] removed"
if {[file exists flow/$level/hold_buffers.tcl]} { source flow/$level/hold_buffers.tcl }
# with the level's displacement bounds, since a repeater on a wire across a block column has no row
# within the default reach (66 unplaced in a trial on T30)
detailed_placement {*}[expr {[info exists detailed_place_displacement_um] ? [list -max_displacement $detailed_place_displacement_um] : {}}]
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires
# Only the nets whose pins changed or moved lose their wires, and only they keep guides, so that the
# router's first passes route them around the kept wires. With guides on every net it assigned
# tracks to all of them on top of the old wires (run B25). The incremental global route destroys the
# wires of the nets that it reroutes itself.
proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_3_eco_congestion.rpt

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [footprint $inst]} { dict set moved $name 1 }
}
set changed_nets {}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [connections $net]}]
    foreach term [$net getITerms] {
        if {[dict exists $moved [[$term getInst] getName]]} { set changed 1 }
    }
    if {$changed} {
        lappend changed_nets $net
    } elseif {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend changed_nets $net
        incr rerouted
    }
}
puts "eco: [llength $changed_nets] nets to route ($rerouted of them unwired by the global router), wires of [destroy_wires $changed_nets] destroyed"

# guides of every net, for the nets that a stopped route gives up
write_guides $out_dir/5_3_eco.guide

# A level may route every net again (eco_full_reroute 1): every wire is destroyed and the whole
# block is routed globally, with the global-route stage's settings, then in detail. With wires
# kept, the nets that keep them have no guides, and the router's passes that mend markers anywhere
# stopped three times on scan-enable pins of cells whose nets the round had not touched (DRT-1231:
# fill_line_in[365]_reg/SE twice, release_data_line[284]_reg/SE) and converged slowly (B32's
# first attempts: 7,177 markers after the first pass, 1,044 after the eighth, against B31's route:
# 31,354 and 590). Routed again on the incremental global route's guides instead, B32 came out at
# 57 markers but with setup at -316.33 ps and hold at -188.02 ps by its extraction, a tree
# buffer (282.3 ps) and a data buffer (269.5 ps) on the worst path driving long wires: the guides
# of the nets that the incremental route had not touched likely did not serve.
if {[info exists eco_full_reroute] && $eco_full_reroute} {
    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { lappend signal_nets $net }
    }
    puts "eco: every net routed again, wires of [destroy_wires $signal_nets] more nets destroyed"
    foreach net [$block getNets] { $net clearGuides }
    source flow/scripts/global_route_settings.tcl
    global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out_dir/reports/5_3_eco_congestion_full.rpt -verbose {*}$route_args
    write_guides $out_dir/5_3_eco.guide
} else {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { $net clearGuides }
    }
}

# detailed route
# On a routed block the router can stop with DRT-1231 on a pin without an access point, on a net
# the repair did not touch. That net loses its wires too, and the router runs again.
set passes [expr {[info exists route_passes] ? $route_passes : 12}]
for {set attempt 1} {1} {incr attempt} {
    # the error's own text is the message id alone, so the router's log is kept to find the pin
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $out_dir/reports/5_3_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set message [join [concat [list $message] [regexp -all -inline -line {^.*DRT-1231.*$} $route_log]] "; "]
    set nets {}
    foreach {match inst_name} [regexp -all -inline {([^\s/()]+)/[A-Za-z0-9_]+} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { lappend nets [$term getNet] }
        }
    }
    foreach {match net_name} [regexp -all -inline {net (\S+)} $message] {
        if {[$block findNet $net_name] ne "NULL"} { lappend nets [$block findNet $net_name] }
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $nets]} { error "eco: detailed route failed: $message" }
    puts "eco: detailed route stopped ($message), wires of [destroy_wires $nets] more nets destroyed"
    foreach net [$block getNets] { $net clearGuides }
    read_guides $out_dir/5_3_eco.guide
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { $net clearGuides }
    }
}

# antennas
# the ASAP7 technology LEF has no antenna rules, so this check can find nothing
check_antennas -report_file $out_dir/reports/5_3_eco_antenna.rpt

# timing after the round
write_db $out_dir/5_3_eco.odb
read_extraction 5_3_eco 5_3_eco
report_corner_slacks "eco, rerouted"
report_check_types -max_slew -max_capacitance -violators -scenes SS > $out_dir/reports/5_3_eco_electrical.txt
puts "eco: [sta::max_slew_violation_count] slew violations after repair"
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [worst_load_slew $net] > 60} { incr over }
}
puts "eco: $over clock nets over 60 ps at TT"
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $out_dir/reports/5_3_eco_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $out_dir/reports/5_3_eco_hold.txt
