# Threshold ECO on the routed database
# The cells on the paths that miss setup on the routed layout's own extraction are moved to a
# faster threshold flavour, RVT to LVT and then LVT to SLVT, a round at a time. A cell that only
# changes flavour keeps its footprint and its pin shapes, so no wire changes and no net is routed
# again. The ECO round (flow/scripts/eco.tcl), which may also buffer, size and route again, has
# not converged on a routed bank (runs B25 and B28). The rounds aim at a setup margin at SS,
# since sign-off extracts the layout again. A round whose swaps open a hold miss at SS or FF is
# taken back on the cells of those hold paths.
set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

# the detailed route, or the level's ECO round (VT_ECO_SOURCE, set by flow/flow.mk)
read_db $out_dir/[expr {[info exists ::env(VT_ECO_SOURCE)] ? $::env(VT_ECO_SOURCE) : "5_route"}].odb
read_constraints_propagated
set_false_path -setup -from [get_ports $scan_enable_port]
set clock_cells [protect_clock_tree]
set clock_cell_masters [clock_masters $clock_cells]
release_vt

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out_dir/5_2_vt_eco.spef
foreach corner $flow_corners { read_spef -corner $corner $out_dir/5_2_vt_eco.spef }
report_corner_slacks "vt eco, routed"

set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }

# the latest slice's tree made faster by threshold, where a level asks for it
# (flow/scripts/clock_vt_balance.tcl); its swaps go into the list below with the others
if {[info exists vt_eco_clock_balance_window_ps]} {
    source flow/scripts/slice_balance.tcl
    source flow/scripts/clock_vt_balance.tcl
    protect_clock_tree 0
    set clock_swaps [clock_vt_balance $vt_eco_clock_balance_window_ps]
    set clock_cells [protect_clock_tree]
    set clock_cell_masters [clock_masters $clock_cells]
    puts "vt eco: [expr {[llength $clock_swaps] / 2}] clock buffers made faster"
    report_corner_slacks "vt eco, slices balanced"
}

# port registers that the routed tree clocks late made earlier by threshold, where a level asks
# for it (flow/scripts/port_vt_balance.tcl, with the level's flow/LEVEL/port_registers.tcl)
if {[info exists vt_eco_port_balance_window_ps]} {
    source flow/$level/port_registers.tcl
    source flow/scripts/port_vt_balance.tcl
    protect_clock_tree 0
    set port_swaps [port_vt_balance $port_registers $vt_eco_port_balance_window_ps]
    set clock_cells [protect_clock_tree]
    set clock_cell_masters [clock_masters $clock_cells]
    puts "vt eco: [expr {[llength $port_swaps] / 2}] clock cells made faster for the port registers"
    report_corner_slacks "vt eco, port registers balanced"
}

# Cells that drive a clock net are left alone, clock gates too: the timer's paths start at the
# clock source, and the first form of this stage swapped two of the bank's clock gates
# (u_tag_pipe.u_data_gate and u_read_gate) to LVT, which the tree's dont_touch mark, set on its
# buffers and inverters only, did not cover (B31).
proc drives_clock {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
# keyed by the database's names, in which brackets are escaped; the timer's paths give names
# without escapes, so the swap rounds look each cell up by its database name (the top's
# u_line_out/g_entry[0].u_gate.u_icg was swapped on T34's route before they did)
set clock_drivers {}
foreach inst [$block getInsts] {
    if {[drives_clock $inst]} { dict set clock_drivers [$inst getName] [[$inst getMaster] getName] }
}
puts "vt eco: [dict size $clock_drivers] cells drive clock nets and are left alone"
set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
if {![info exists vt_eco_rounds]} { set vt_eco_rounds 12 }
if {![info exists vt_eco_paths]} { set vt_eco_paths 200 }
if {![info exists vt_eco_setup_margin_ps]} { set vt_eco_setup_margin_ps 10.0 }
# hold in each scene may not fall below zero, nor below where it started
set hold_floor_ps {}
foreach scene [list $slow $fast] {
    dict set hold_floor_ps $scene [expr {min(0.0, 1e12 * [sta::worst_slack_scene $scene min])}]
}

# the database's instance for a timer's name: the timer gives bus bits plain (fill_line_in[260]_reg),
# where the database holds them escaped, so until B37 every register of a bus was skipped by the
# rounds below (B37: fill_line_in[260]_reg, an RVT flop, drove two pins over the slew limit)
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc faster_master {name} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return ${base}_ASAP7_75t_SL }
    return ""
}

# the cells of the data paths that end under the slack given, in ps (the Liberty's time unit,
# in which the timer's commands read times; its slack functions give seconds)
proc path_cells {path_delay scene slack_max count} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes [list $scene] -group_path_count $count \
                          -endpoint_path_count 1 -slack_max $slack_max] {
        foreach pin [[$path_end path] pins] {
            foreach cell [get_cells -quiet -of_objects $pin] { dict set cells [get_full_name $cell] 1 }
        }
    }
    return [dict keys $cells]
}

set swapped_total 0
for {set round 1} {$round <= $vt_eco_rounds} {incr round} {
    set setup_ps [expr {1e12 * [sta::worst_slack_scene $slow max]}]
    if {$setup_ps >= $vt_eco_setup_margin_ps} break
    set swaps {}
    foreach name [path_cells max $slow $vt_eco_setup_margin_ps $vt_eco_paths] {
        set inst [db_inst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock_drivers [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set faster [faster_master $master]
        if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} continue
        replace_cell $name $faster
        lappend swaps $name $master
    }
    if {[llength $swaps] == 0} {
        puts "vt eco: round $round, no cell left to swap on the failing paths"
        break
    }
    # a round that opens a hold miss is taken back on the cells of the hold paths
    set restored 0
    set hold_cells {}
    dict for {scene floor_ps} $hold_floor_ps {
        if {1e12 * [sta::worst_slack_scene $scene min] < $floor_ps} {
            lappend hold_cells {*}[path_cells min $scene $floor_ps 1000]
        }
    }
    foreach {name master} $swaps {
        if {$name in $hold_cells} {
            replace_cell $name $master
            incr restored
        }
    }
    set swapped [expr {[llength $swaps] / 2 - $restored}]
    incr swapped_total $swapped
    puts [format "vt eco: round %d, %d cells swapped, %d taken back for hold; setup %.2f ps to %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" \
        $round $swapped $restored $setup_ps [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
        [expr {1e12 * [sta::worst_slack_scene $slow min]}] [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
    if {$swapped == 0} break
}
puts "vt eco: $swapped_total cells swapped in all"

# slew
# Routed nets carry more coupling than the estimates before routing: twelve pins of B33 were
# over the kit's 320 ps limit at SS at sign-off (worst 466 ps, release_commit_line[493]_reg/D
# behind an INVx1 over 46 um), where the placement estimate read 94 to 167 ps for them. The
# driver of each net with a pin over the level's target (vt_eco_slew_target_ps, under the
# limit, since sign-off extracts again) moves to a faster flavour, which drives harder on the
# same footprint, a step a round; a swap that opens a hold miss is taken back.
proc slew_violator_drivers {target_ps} {
    set_max_transition $target_ps [current_design]
    set report [file join $::out_dir reports 5_2_vt_eco_slew.txt]
    report_check_types -max_slew -violators -format end > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        foreach net [get_nets -quiet -of_objects $pin] {
            # a tie cell's nets hold a constant, which sign-off does not time for slew
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set cell [get_cells -of_objects $driver]
                if {[string match TIE* [get_property [get_lib_cells -of_objects $cell] name]]} continue
                dict set drivers [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $drivers]
}
if {[info exists vt_eco_slew_target_ps]} {
    for {set round 1} {$round <= 2} {incr round} {
        set swaps {}
        foreach name [slew_violator_drivers $vt_eco_slew_target_ps] {
            set inst [db_inst $name]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock_drivers [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set faster [faster_master $master]
            if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL"} continue
            replace_cell $name $faster
            lappend swaps $name $master
        }
        set restored 0
        set hold_cells {}
        dict for {scene floor_ps} $hold_floor_ps {
            if {1e12 * [sta::worst_slack_scene $scene min] < $floor_ps} {
                lappend hold_cells {*}[path_cells min $scene $floor_ps 1000]
            }
        }
        foreach {name master} $swaps {
            if {$name in $hold_cells} {
                replace_cell $name $master
                incr restored
            }
        }
        puts [format "vt eco: slew round %d, %d drivers swapped, %d taken back for hold" $round \
            [expr {[llength $swaps] / 2 - $restored}] $restored]
        if {[llength $swaps] == 0} break
    }
    set left [slew_violator_drivers $vt_eco_slew_target_ps]
    puts "vt eco: [llength $left] nets over $vt_eco_slew_target_ps ps left (reports/5_2_vt_eco_slew.txt)"
}
# drivers sized up where a faster flavour was not enough, where a level asks for it
# (vt_eco_slew_sizing, flow/scripts/slew_size.tcl); a size that opens a hold miss is taken back
# No rerun of the router (VT_ECO_ROUTE_PASSES=0 in the environment, or a level's
# vt_eco_route_passes of 0, read as flow/scripts/vt_eco_apply.tcl reads them) leaves every wire as
# routed, so nothing is sized then
set slew_sizes {}
set no_rerun [expr {([info exists ::env(VT_ECO_ROUTE_PASSES)] ? $::env(VT_ECO_ROUTE_PASSES)
                     : ([info exists vt_eco_route_passes] ? $vt_eco_route_passes : 5)) == 0}]
if {[info exists vt_eco_slew_sizing] && $vt_eco_slew_sizing && [info exists vt_eco_slew_target_ps] && !$no_rerun} {
    source flow/scripts/slew_size.tcl
    set sized_from {}
    foreach name [slew_violator_drivers $vt_eco_slew_target_ps] {
        set inst [db_inst $name]
        if {$inst ne "NULL"} { dict set sized_from [$inst getName] [[$inst getMaster] getName] }
    }
    set slew_sizes [slew_size [dict keys $sized_from] $vt_eco_slew_target_ps $clock_drivers]
    set hold_cells {}
    dict for {scene floor_ps} $hold_floor_ps {
        if {1e12 * [sta::worst_slack_scene $scene min] < $floor_ps} {
            lappend hold_cells {*}[path_cells min $scene $floor_ps 1000]
        }
    }
    foreach name [dict keys $slew_sizes] {
        if {$name in $hold_cells} {
            replace_cell $name [dict get $sized_from $name]
            dict unset slew_sizes $name
            puts "vt eco: the size of $name taken back for hold"
        }
    }
    set left [slew_violator_drivers $vt_eco_slew_target_ps]
    puts "vt eco: [dict size $slew_sizes] drivers sized up, [llength $left] nets over $vt_eco_slew_target_ps ps left (reports/5_2_vt_eco_slew.txt)"
}
report_clock_changes $clock_cells $clock_cell_masters
dict for {name master} $clock_drivers {
    if {[[[$block findInst $name] getMaster] getName] ne $master} { error "vt eco: clock cell $name changed" }
}
report_vt_mix
report_corner_slacks "vt eco, after the swaps"

# Extraction takes the router's patches out of this session's database, and a database written
# from it breaks minimum area and corner spacing wherever a patch stood (B31: 14,268 minimum area
# and 10,472 corner spacing errors in sign-off). The swaps are therefore written out and made on
# the routed database in a session of its own, which extracts nothing.
set handle [open $out_dir/5_2_vt_eco_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $slew_sizes $name]} continue
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        puts $handle [list $name [[$inst getMaster] getName]]
    }
}
close $handle
# the sizes, with the shift of each cell in its row, which the second session routes again
set handle [open $out_dir/5_2_vt_eco_sizes.txt w]
dict for {name size} $slew_sizes { puts $handle [list $name {*}$size] }
close $handle
exec openroad -no_init -exit -threads $::env(NUM_THREADS) flow/scripts/vt_eco_apply.tcl >@ stdout 2>@ stderr
