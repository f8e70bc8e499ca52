set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
source flow/$level/settings.tcl
source flow/scripts/kit.tcl
if {![info exists clock_min_routing_layer]} { set clock_min_routing_layer M4 }
set_thread_count $::env(NUM_THREADS)
file mkdir $out_dir/reports

foreach lef [kit_lefs] { read_lef $lef }
foreach cell $macro_cells { read_lef [kit_macro_lef $cell] }
foreach lef $extra_lefs { read_lef $lef }

# corners
# a stage that repairs hold sets flow_corners to {SS FF} before this file, and the views of a
# hardened block named in extra_libs for SS are then read for FF from the file ending in _FF.lib
if {![info exists flow_corners]} { set flow_corners {SS} }
if {[llength $flow_corners] > 1} { define_corners {*}$flow_corners }
foreach corner $flow_corners {
    set corner_args [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [kit_libs $corner] { read_liberty {*}$corner_args $lib }
    foreach cell $macro_cells { read_liberty {*}$corner_args [kit_macro_lib $cell] }
    foreach lib $extra_libs { read_liberty {*}$corner_args [string map [list _SS.lib _$corner.lib] $lib] }
}

proc read_constraints {} {
    read_sdc $::sdc_file
    foreach port $::flow_free_ports { unset_case_analysis [get_ports $port] }
    source $::kit_dir/setRC.tcl
    if {[info exists ::signal_wire_layers]} { set_wire_rc -signal -layers $::signal_wire_layers }
    set_dont_use $::dont_use
    set_max_fanout $::max_fanout [current_design]
}

# after the tree the port delays count from the registers' mean clock arrival, which the SDC
# finds once clock_tree_built is set; clock wires are estimated on M5, where the tree is routed
proc read_constraints_propagated {} {
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer M5
}

# RVT is the base threshold, and only timing repair may reach for the faster ones
proc restrict_vt {} {
    set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
}

proc release_vt {} {
    unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
    set_dont_use $::dont_use
}

# Hold repair, with the kit's delay cells where a level names them (hold_delay_cells). The kit's
# dont_use list bars every cell named *xp*, the delay cells HB1xp67 to HB4xp67 among them, so
# that hold repair strung BUFx2 chains: the bank's tree stage inserted 1,846 hold buffers, and
# 2,815 buffers and inverters stood in the chains beside the SRAM inputs (run B33), most of
# them in the SRAM channels, whose mouths hold most of the router's markers. The delay cells are
# released for the hold repair only, so that setup and design repair never pick them.
proc repair_hold {margin_ps args} {
    if {[info exists ::hold_delay_cells] && [llength $::hold_delay_cells]} {
        unset_dont_use $::hold_delay_cells
    }
    repair_timing -hold -hold_margin $margin_ps {*}$args
    set_dont_use $::dont_use
}

proc report_vt_mix {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "cells %-2s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
}

# A cell or net that insert_buffer adds inside a unit takes the unit's path in front of the name
# given. A name that holds a path of its own (u_line_out/u_out_gate.u_icg_delay, run T22) then
# has a slash inside the unit, which no SPEF reader finds: the top's own final timing and clock
# report left the nets of those buffers without parasitics. Names given to insert_buffer therefore
# hold no slash, and no bracket either: the database holds synthesized names with their brackets
# escaped, and a plain bracket inside a name reads alike in SPEF, so that sign-off found 12 of
# B31's clock nets without parasitics.
proc flat_name {name} {
    return [string map {/ _ \\ {} [ _ ] _} $name]
}

# The clock network stays as the tree stage left it. Setup repair at global route swapped five of
# the bank's root buffers (clkbuf_0_clk, delaybuf_10_clk to delaybuf_13_clk, clkbuf_1_1__f_clk)
# from RVT to SLVT, which clocked the half of the tree below them, the lookup entries' port
# registers among it, about 100 ps earlier, and port skew at sign-off read 82.7 ps against
# 44.45 ps (run B27). Every buffer and inverter reached from the clock port, through clock gates
# too, is therefore set dont_touch before each repair after the tree; the gates themselves are
# dont_use, so repair has no master to swap them for. Returns the list of those buffers.
# With value 0 it lifts the mark, for a stage's own deliberate changes to the tree (the ECO
# stage's sizing for clock slew and its port-clock balancing), which odb would refuse otherwise.
proc protect_clock_tree {{value 1}} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk] getNet]]
    set seen {}
    set cells {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {[[$term getMTerm] getName] ne "CLK"} continue
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend cells $inst
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    foreach inst $cells { $inst setDoNotTouch $value }
    puts "clock tree: [llength $cells] buffers and inverters set [expr {$value ? {dont_touch} : {free to change}}]"
    return $cells
}

# masters of the protected clock cells, to show afterwards that repair left them alone
proc clock_masters {cells} {
    return [lmap inst $cells {[$inst getMaster] getName}]
}
proc report_clock_changes {cells masters} {
    set changed 0
    foreach inst $cells master $masters {
        if {[[$inst getMaster] getName] ne $master} {
            incr changed
            if {$changed <= 5} { puts "clock tree: [$inst getName] changed from $master to [[$inst getMaster] getName]" }
        }
    }
    puts "clock tree: $changed of [llength $cells] clock cells changed by repair"
    if {$changed} { error "clock tree: repair changed $changed clock cells" }
}
