set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

# the detailed route, or the level's ECO round (FINISH_SOURCE, set by flow/flow.mk)
set finish_source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "5_route"}]
read_db $out_dir/$finish_source.odb
read_constraints_propagated
set_false_path -setup -from [get_ports $scan_enable_port]

# The tree's dont_touch mark (flow/scripts/setup.tcl) has no use after routing, and
# global_connect skips the cells that carry it: B31's finish left 1,156 supply pins of tree
# buffers on no net.
set lifted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr lifted
    }
}
puts "finish: dont_touch lifted from $lifted cells"

# hardened blocks' abstracts read again where their final views came after the route
# (flow/scripts/refresh_views.tcl, REFRESH_BLOCK_VIEWS=1)
if {[info exists ::env(REFRESH_BLOCK_VIEWS)] && $::env(REFRESH_BLOCK_VIEWS)} { source flow/scripts/refresh_views.tcl }

# masters that no instance uses, shadowed by a used master of the same name
# After flow/scripts/refresh_views.tcl the database holds a hardened block's old abstract beside
# the new one, under the same name. Sign-off's LEF check read the first, unused one and found five
# differences from the block's LEF (T30's first sign-off run); the unused master is destroyed.
set block [ord::get_db_block]
set used_masters {}
foreach inst [$block getInsts] { dict set used_masters [[$inst getMaster] getName] [$inst getMaster] }
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![dict exists $used_masters $name] || [dict get $used_masters $name] eq $master} continue
        set users 0
        foreach inst [$block getInsts] { if {[$inst getMaster] eq $master} { incr users } }
        if {$users} continue
        odb::dbMaster_destroy $master
        puts "finish: unused master $name of library [$lib getName] destroyed beside the one in use"
    }
}

# fill
# plain fillers only, since decap cells put in after routing can break spacing to the wires
# each threshold flavour needs its own fillers, because the placer matches their implant layers
set fillers {}
foreach flavour {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

# net names apart from cell names
# insert_buffer numbers a buffer and its net from separate counters, so a delay buffer of the
# clock-tree stage and another's net could share one name (T22: u_out_gate.u_icg_delay16617),
# and a netlist with a cell and a wire of one name does not read in Yosys. Such a net is renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] eq "NULL"} continue
    set name "[$net getName]_net"
    while {[[ord::get_db_block] findNet $name] ne "NULL"} { append name _ }
    $net rename $name
    incr renamed
}
puts "finish: $renamed nets renamed apart from cells of the same name"

# Names with a bus index inside them. The database holds the synthesized names escaped
# (fill_line_in\[13\]_reg), and flow/scripts/setup.tcl's flat_name gave the cells and nets that
# the tree stage added after them plain brackets (fill_line_in[13]_reg_port_delay15010) up to
# commit d357bff. Written to SPEF, the two read alike, and sign-off found those 12 nets without
# parasitics and no net for the power check (B31). Such a name, with no backslash and a bracket
# before its end, gets underscores for its brackets.
set debracketed 0
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {[string first "\\" $name] >= 0 || ![regexp {\][^\]]*[^\]]$|\[.*\[} $name]} continue
    set new_name [string map {[ _ ] _} $name]
    if {[$object rename $new_name]} {
        incr debracketed
    } else {
        error "finish: cannot rename $name to $new_name"
    }
}
puts "finish: $debracketed cells and nets renamed without brackets"

# database, DEF and netlist, written before extraction drops the router's patches
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out_dir/6_final.v

# GDS
# a run-time copy of the platform's KLayout technology names every LEF by its full path, because
# the paths in the copy would otherwise count from the DEF's folder and the vias would be lost
set template [open $kit_dir/KLayout/asap7.lyt]
set lef_files [concat [kit_lefs] [lmap cell $macro_cells {kit_macro_lef $cell}] $extra_lefs]
set lef_files [lmap lef $lef_files {file normalize $lef}]
set technology [regsub {<lef-files>.*?</lef-files>} [read $template] [join [lmap lef $lef_files {string cat "<lef-files>$lef</lef-files>"}] ""]]
close $template
set handle [open $out_dir/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# KLayout reads every LEF beside the DEF, so the block's own views from an earlier finish (the
# views step writes them here) would define the block a second time; they are stale in any case
foreach stale [list $out_dir/$top.lef $out_dir/$top.raw.lef] { file delete $stale }

# the kit has no layout for fakeram and fakeregfile macros, which stay empty cells in the GDS
set cell_gds [lmap flavour {R L SL} {string cat $kit_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]

# a hardened block's layout stands beside its LEF under the same name
foreach lef $extra_lefs {
    set block_gds [file rootname $lef].gds
    if {![file exists $block_gds]} { error "finish: no layout $block_gds for [file tail $lef]" }
    lappend cell_gds $block_gds
}
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz \
    -rd design_name=$top -rd in_def=$out_dir/6_final.def -rd in_files=[join $cell_gds " "] \
    -rd seal_file= -rd layer_map= -rd tech_file=$out_dir/klayout.lyt -rd out_file=$out_dir/6_final.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py > $out_dir/logs/6_gds.log 2>@1

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/6_final.spef }

# reports
report_corner_slacks "final"
foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts [format "final: %s setup wns %.2f ps tns %.2f ps, hold wns %.2f ps tns %.2f ps" $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_mix
report_cell_usage -verbose -file $out_dir/reports/6_final_cells.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded > $out_dir/reports/6_final_setup.txt
report_checks -path_delay min -scenes SS -group_path_count 5 -format full_clock_expanded > $out_dir/reports/6_final_hold_SS.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded > $out_dir/reports/6_final_hold_FF.txt
save_image -width 480 -display_option {{Layers/M1} false} -display_option {{Layers/M2} false} $out_dir/reports/6_final.png
