source flow/scripts/setup.tcl

read_verilog $out_dir/1_synth.v
link_design $top
read_constraints

# the mapper's buffers are redone by repair_design once cells have places
remove_buffers

source flow/$level/floorplan.tcl

tapcell -distance $tap_distance_um \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

source flow/$level/pdn.tcl
pdngen
# supply via stacks thinned in the level's regions, where it asks for it (flow/scripts/pdn_thin.tcl)
if {[info exists pdn_via_thinning]} { source flow/scripts/pdn_thin.tcl }
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

source flow/scripts/scan_swap.tcl

report_design_area
write_db $out_dir/2_floorplan.odb
