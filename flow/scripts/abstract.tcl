set view_corner $::env(VIEW_CORNER)
set view_source $::env(VIEW_SOURCE)
set flow_corners [list $view_corner]
source flow/scripts/setup.tcl

read_db $out_dir/$view_source.odb

# views are written from a run-time copy of the SDC without set_driving_cell, because
# write_timing_model would count the driving cell of the clock port into every arc
set handle [open $sdc_file]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell\M}]
close $handle
set sdc_file $out_dir/${top}_views.sdc
set handle [open $sdc_file w]
puts $handle [join $lines \n]
close $handle

# Unlike the repair stages, the views keep the setup arcs of scan_en, so that chip timing checks
# it in shift like every other port.
read_constraints_propagated

# parasitics
# a view written before routing, for the top to start early, takes placement estimates
if {[file exists $out_dir/$view_source.spef]} {
    read_spef $out_dir/$view_source.spef
} else {
    puts "abstract: no $view_source.spef, parasitics estimated from placement"
    estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# the mean clock arrival at the block's registers, from which its port budgets count, for the tree
# of a level above it (flow/scripts/block_clocks.tcl)
set mean_arrival [mean_clock_arrival clk]
set handle [open $out_dir/${top}_clock_$view_corner.txt w]
puts $handle [format %.1f $mean_arrival]
close $handle
puts [format "abstract: mean register clock arrival %.1f ps at %s" $mean_arrival $view_corner]

# one corner in this session, so that each view keeps its own clock-to-output times
write_timing_model -library_name ${top}_$view_corner -cell_name $top $out_dir/${top}_$view_corner.lib
# The abstract is written without bloating, and each obstruction that overlaps a single pin goes
# into that pin's port; one that lies inside the pin column across several pins is dropped
# (flow/scripts/abstract_pins.py). Bloated, the obstructions covered every pin, and at the top pin
# access found no access point for one pin of each bank (run T21).
if {$view_corner eq "SS"} {
    write_abstract_lef $out_dir/$top.raw.lef
    exec python3 flow/scripts/abstract_pins.py $out_dir/$top.raw.lef $out_dir/$top.lef >@ stdout 2>@ stderr
}
