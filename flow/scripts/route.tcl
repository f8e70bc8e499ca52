set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

read_db $out_dir/5_1_global_route.odb
read_guides $out_dir/5_1_global_route.guide
read_constraints_propagated
set_false_path -setup -from [get_ports $scan_enable_port]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
# hardened blocks' abstracts read again, for a database built on older views (flow/scripts/refresh_views.tcl)
if {[info exists ::env(REFRESH_BLOCK_VIEWS)] && $::env(REFRESH_BLOCK_VIEWS)} { source flow/scripts/refresh_views.tcl }
# a level's own step before the router, with its reason there
if {[file exists flow/$level/pre_route.tcl]} { source flow/$level/pre_route.tcl }

# detailed route
# The router stops after 12 search and repair passes, and its markers are written after every
# pass. In B21 the passes after the tenth took 7 to 14 minutes each, mostly on one thread, and
# took off about 5% of the markers each (1,267 to 777).
# A level may set another pass count in route_passes, with its reason there.
set passes [expr {[info exists route_passes] ? $route_passes : 12}]
detailed_route -output_drc $out_dir/reports/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1

# a level's own step after the router (flow/LEVEL/post_route.tcl), with its reason there
if {[file exists flow/$level/post_route.tcl]} { source flow/$level/post_route.tcl }

# antennas
# the ASAP7 technology LEF has no antenna rules, so this check can find nothing
check_antennas -report_file $out_dir/reports/5_route_antenna.rpt

write_db $out_dir/5_route.odb
