set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl
source flow/scripts/block_clocks.tcl

read_db $out_dir/4_cts.odb
read_constraints_propagated
set_false_path -setup -from [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set clock_cells [protect_clock_tree]
set clock_cell_masters [clock_masters $clock_cells]

# A level whose route stage guards the core grid's via stacks (global_route_pdn_guard,
# flow/scripts/pdn_guard.tcl) lays the same obstructions here, so that global route and its repair
# rounds count only the tracks that the detailed router may use beside the pads. They come out
# before the database is written; the route stage lays them again.
set gr_pdn_guards {}
if {[info exists global_route_pdn_guard] && $global_route_pdn_guard} {
    source flow/scripts/pdn_guard.tcl
    set gr_pdn_guards [pdn_guard_create]
}

# global route (layer adjustments and the level's critical nets: flow/scripts/global_route_settings.tcl)
source flow/scripts/global_route_settings.tcl
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out_dir/reports/5_congestion.rpt -verbose {*}$route_args

estimate_parasitics -global_routing
report_corner_slacks "global route"

# hardened blocks' clock pins tapped again on these parasitics (flow/scripts/block_clocks.tcl),
# where a level asks for it (global_route_block_clock_taps). In run T27 the step itself ran, but
# setup repair after it stopped with EST-0104 (inconsistent parasitics state), so no level asks
# for it until that is resolved.
if {[llength $extra_libs] && [info exists global_route_block_clock_taps] && $global_route_block_clock_taps} {
    set clock_root_net [[[[ord::get_db_block] findBTerm clk] getNet] getName]
    retap_block_clocks $extra_libs 15
    report_corner_slacks "global route after the blocks' clock taps"
}

# repair on global-route parasitics
# Legalizing the repair's buffers and rerouting their nets undoes part of it (B20's first round
# ended at -8 ps setup and +6 ps hold, and at -45 ps and -28 ps after legalization and rerouting),
# so repair runs again on the new routes, up to three rounds in all.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set repair_rounds [expr {[info exists global_route_repair_rounds] ? $global_route_repair_rounds : 3}]
release_vt
set wire_args [expr {[info exists max_wire_length_um] ? [list -max_wire_length $max_wire_length_um] : {}}]
set design_repair [expr {[info exists global_route_design_repair] ? $global_route_design_repair : 1}]
if {$repair_rounds > 0 && $design_repair} { repair_design {*}$wire_args -slew_margin 20 -cap_margin 20 }
# a level may bound the setup repair (global_route_setup_repair_args), with its reason there
set setup_repair_args [expr {[info exists global_route_setup_repair_args] ? $global_route_setup_repair_args : {}}]

# A level may repair setup here with a wider margin than in the earlier stages, where detailed
# routing has cost it more than the margin, with the reason in its settings.
set route_setup_margin_ps [expr {[info exists global_route_setup_margin_ps] ? $global_route_setup_margin_ps : $setup_margin_ps}]
# likewise for hold (global_route_hold_margin_ps)
set route_hold_margin_ps [expr {[info exists global_route_hold_margin_ps] ? $global_route_hold_margin_ps : $hold_margin_ps}]
for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_timing -setup -setup_margin $route_setup_margin_ps -skip_gate_cloning {*}$setup_repair_args
    report_corner_slacks "global route after setup repair in round $round"
    # a level may leave hold to the earlier stages (global_route_hold_repair 0), with its reason there
    if {![info exists global_route_hold_repair] || $global_route_hold_repair eq "1"} {
        repair_hold $route_hold_margin_ps
        if {[file exists flow/$level/hold_buffers.tcl]} { source flow/$level/hold_buffers.tcl }
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/reports/5_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corner_slacks "global route after repair round $round"
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$setup_slack >= 0 && $hold_slack >= 0} break
}
# a level may mend hold at the endpoints instead (global_route_hold_repair "endpoints",
# flow/scripts/hold_fix.tcl), with its reason in its settings
if {[info exists global_route_hold_repair] && $global_route_hold_repair eq "endpoints"} {
    source flow/scripts/hold_fix.tcl
    set displacement [expr {[info exists detailed_place_displacement_um] ? $detailed_place_displacement_um : {0 0}}]
    fix_hold_endpoints $hold_margin_ps 10.0 25.0 [expr {$setup_margin_ps + 20}] $displacement
    report_corner_slacks "global route after the hold fix"
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
report_clock_changes $clock_cells $clock_cell_masters
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $out_dir/reports/5_global_route_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $out_dir/reports/5_global_route_hold.txt
if {[llength $gr_pdn_guards]} { pdn_guard_remove $gr_pdn_guards }
write_db $out_dir/5_1_global_route.odb
write_guides $out_dir/5_1_global_route.guide

# detailed routing starts only from a nearly met design
# A setup miss of more than 45 ps or a hold miss of more than 10 ps is left to be read, not
# routed. A level may set a wider gate in its own route_gate.tcl, with the reason there.
set route_gate_setup_ps -45
set route_gate_hold_ps -10
if {[file exists flow/$level/route_gate.tcl]} { source flow/$level/route_gate.tcl }
if {$setup_slack < $route_gate_setup_ps || $hold_slack < $route_gate_hold_ps} {
    error "route: setup $setup_slack ps, hold $hold_slack ps after global route; not routed in detail"
}

