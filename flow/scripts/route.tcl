set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

read_db $out_dir/5_1_global_route.odb
read_guides $out_dir/5_1_global_route.guide
read_constraints_propagated
set_false_path -setup -from [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# detailed route
# the router's markers are counted after at most 30 search and repair passes; a run that has not
# converged by then will not be cleaned by more
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -droute_end_iter 30 -verbose 1

# antennas
# the ASAP7 technology LEF has no antenna rules, so this check can find nothing
check_antennas -report_file $out_dir/reports/5_route_antenna.rpt

write_db $out_dir/5_route.odb
