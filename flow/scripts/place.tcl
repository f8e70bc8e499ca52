source flow/scripts/setup.tcl

read_db $out_dir/2_floorplan.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a level may place globally in its own hook, with fences for instance
restrict_vt
if {[file exists flow/$level/global_place.tcl]} {
    source flow/$level/global_place.tcl
} else {
    global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
}

source flow/scripts/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20
release_vt
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning

# a level with rowless areas (macro columns) may let repair buffers travel further to a row
if {![info exists detailed_place_displacement_um]} { set detailed_place_displacement_um {} }
detailed_placement {*}[expr {[llength $detailed_place_displacement_um] ? [list -max_displacement $detailed_place_displacement_um] : {}}]
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_mix
report_cell_usage -verbose -file $out_dir/reports/3_place_cells.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/reports/3_place_setup.txt
write_db $out_dir/3_place.odb
