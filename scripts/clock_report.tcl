proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "clock_report: cannot run: $message"
    exit 2
}

set level [setting LEVEL ""]
set database [setting ODB ""]
set spef [setting SPEF ""]
set corner [setting CORNER SS]
set mode [setting MODE func]
set report [setting REPORT ""]
if {$level ni {hsp_bank akola_hsp}} { fail "LEVEL must be hsp_bank or akola_hsp" }
if {![file readable $database]} { fail "no database '$database'" }
if {$spef ne "" && ![file readable $spef]} { fail "no parasitics file $spef" }
if {$corner ni {SS FF TT}} { fail "corner $corner is not one of SS, FF, TT" }
set sdc constraints/${level}_$mode.sdc
if {![file readable $sdc]} { fail "no constraints $sdc" }

# timing views of the level, as the flow reads them; the database holds its own LEF
source flow/scripts/kit.tcl
source flow/$level/settings.tcl
foreach file [concat [kit_libs $corner] [lmap cell $macro_cells {kit_macro_lib $cell}] [lmap lib $extra_libs {string map [list _SS.lib _$corner.lib] $lib}]] {
    if {![file readable $file]} { fail "no view $file" }
    read_liberty $file
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# drivers whose nets reach some other pin but carry no parasitics, or only part of them
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
        fail "unparsed parasitic annotation report: [string range $text 0 200]"
    }
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        # a partly annotated driver is followed by its missing loads, indented further
        if {$name eq "" || [string match Found* $name] || [string match "  *" $line]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { fail "unparsed driver '$name' in the parasitic annotation report" }
        set others 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} { incr others }
        }
        $connected finish
        if {$others} { lappend missing $name }
    }
    return $missing
}

# parasitics: extracted where given, else estimated from placement
if {$spef ne ""} {
    read_spef $spef
    set missing [unannotated_drivers]
    if {[llength $missing]} { fail "$spef leaves [llength $missing] drivers of $database without parasitics, such as [lrange $missing 0 2]" }
    set parasitics "read from $spef"
} else {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

set lines [list "$level $database, $mode at $corner, parasitics $parasitics"]
proc figure {name value unit} {
    lappend ::lines [format "%-32s %10s %s" $name $value $unit]
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0} { fail "$database has no core area" }
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
lappend lines "utilization"
figure core_area_um2 [format %.1f $core_area] um2
figure cell_area_um2 [format %.1f $cell_area] um2
figure macro_area_um2 [format %.1f $macro_area] um2
figure cells $cells ""
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] %

# clock insertion delay and skew at the registers
# macros (SRAMs, and the banks at the top) are left out of the registers and listed on their own
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] { if {[$master isBlock]} { lappend blocks [$master getName] } }
}
set latencies [::clock_arrival::latencies $blocks]
if {![dict exists $latencies clk]} { fail "clk reaches no register with a propagated clock" }
set values [lmap {pin corners} [dict get $latencies clk] { lindex $corners 1 }]
set unit [sta::time_sta_ui 1.0]
set minimum [expr {[tcl::mathfunc::min {*}$values] * $unit}]
set maximum [expr {[tcl::mathfunc::max {*}$values] * $unit}]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * $unit}]
lappend lines "clock clk at $corner"
figure registers [llength $values] ""
figure insertion_min_ps [format %.1f $minimum] ps
figure insertion_mean_ps [format %.1f $mean] ps
figure insertion_max_ps [format %.1f $maximum] ps
figure register_skew_ps [format %.1f [expr {$maximum - $minimum}]] ps

# the tool's own skew figure, which counts the worst launch and capture pair with their paths
sta::redirect_string_begin
report_clock_skew -setup -digits 1
set text [sta::redirect_string_end]
if {![regexp {([-0-9.]+) setup skew} $text -> tool_skew]} { fail "unparsed report_clock_skew: $text" }
figure report_clock_skew_setup_ps $tool_skew ps

set macro_times {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        dict for {clock found} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            lappend macro_times [expr {[lindex $found 1] * $unit}]
        }
    }
}
if {[llength $macro_times]} {
    figure macro_clock_pins [llength $macro_times] ""
    figure macro_insertion_min_ps [format %.1f [tcl::mathfunc::min {*}$macro_times]] ps
    figure macro_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$macro_times]] ps
}

foreach line $lines { puts $line }
if {$report ne ""} {
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
}
exit 0
