set flow_corners {SS FF}
source flow/scripts/setup.tcl
source flow/scripts/report.tcl

read_db $out_dir/3_place.odb
read_constraints
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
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

# clock tree
# RVT buffers only; without the tree's non-default rule, since repair after the tree can stop on it (ODB-0445)
restrict_vt
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -repair_clock_nets -apply_ndr none

# macro clock pins on the register tree
# each joins the leaf net whose driving buffer is nearest to its pin, among the leaves that no
# clock gate drives, since the macros take the free-running clock
proc driven_from_root {net} {
    while {[$net getName] ne $::clock_root_net} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 1
}

set clock_root_net [[[$block findBTerm clk] getNet] getName]

# hardened blocks off the root
# A block's views already carry its own tree, so its registers would trail the top's by that
# insertion delay on a leaf net, and every port register beside it would miss hold. Each block's
# clock pin gets a buffer of its own beside the pin, fed from the clock root.
set leaf_clocks {}
foreach term $macro_clocks {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] in $macro_cells} {
        lappend leaf_clocks $term
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] "[$inst getName]_clock_buffer"]
    set pin_box [$term getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $clock_root_net]
    set net [odb::dbNet_create $block "[$inst getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $term connect $net
    puts "cts: [$inst getName] clocked from the root through [$buffer getName]"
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
        }
    }
    if {$best eq ""} { error "cts: no leaf clock net for [[$term getInst] getName]" }
    $term connect $best
    puts [format "cts: %s on %s, %.1f um from its buffer" [[$term getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# post-tree timing repair
# the SDC is read again so that the port delays count from the tree's mean arrival
read_constraints_propagated

# scan enable setup
# sign-off holds scan_en at one value in each mode and never times it as data, while here its
# clock gate ends lose the whole insertion delay of their gated branches, so the flow keeps only
# its hold check
set_false_path -setup -from [get_ports $scan_enable_port]

estimate_parasitics -placement
report_corner_slacks "cts before repair"
report_clock_skew -setup
report_clock_skew -hold

release_vt
repair_timing -setup -setup_margin $setup_margin_ps -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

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
