proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc fail {message} {
    puts "flat_timing: cannot run: $message"
    exit 2
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top_run [setting TOP_RUN build/signoff/akola_hsp]
set bank_run [setting BANK_RUN build/signoff/hsp_bank]
set top_netlist [setting TOP_NETLIST $top_run/layout/final.v]
set bank_netlist [setting BANK_NETLIST $bank_run/layout/final.v]
set top_spef [setting TOP_SPEF $top_run/parasitics/$corner.spef]
set bank_spef [setting BANK_SPEF $bank_run/parasitics/$corner.spef]
set top_sdc [setting TOP_SDC constraints/akola_hsp_$mode.sdc]
set bank_sdc [setting BANK_SDC constraints/hsp_bank_$mode.sdc]
set report [setting FLAT_REPORT build/flat/${mode}_$corner.rpt]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}

if {$corner ni {SS FF}} { fail "corner $corner is neither SS nor FF" }
foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $top_sdc $bank_sdc] {
    if {![file readable $file]} { fail "no file $file" }
}

# bank budgets, derates and uncertainty as its own sdc states them
# The bank's SDC is evaluated in a separate interpreter in which only the commands below do anything.
proc bank_constraints {sdc} {
    set stub [interp create]
    $stub eval {
        set delays {}
        set derates {}
        set uncertainty {}
        proc get_ports {args} {
            set filter ""
            if {[lindex $args 0] eq "-filter"} { set args [lassign $args - filter] }
            return [list ports $filter [join $args]]
        }
        proc all_inputs {args} { return {ports {direction == input} *} }
        proc all_outputs {args} { return {ports {direction == output} *} }
        proc get_lib_cells {patterns} { return [list lib_cells $patterns] }
        proc get_clocks {args} { return $args }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc source {args} {}
        proc delay {direction words} {
            set sides {max min}
            if {"-max" in $words} { set sides max }
            if {"-min" in $words} { set sides min }
            set value [lindex $words end-1]
            set objects [lindex $words end]
            if {[lindex $objects 0] ne "ports" || ![string is double -strict $value]} { error "unparsed: $words" }
            foreach side $sides { lappend ::delays [list $direction $side $value {*}[lrange $objects 1 2]] }
        }
        proc set_input_delay {args} { delay input $args }
        proc set_output_delay {args} { delay output $args }
        proc set_timing_derate {args} {
            if {[lindex $args end 0] eq "lib_cells"} { lappend ::derates [list [lrange $args 0 end-1] [lindex $args end 1]] }
        }
        proc set_clock_uncertainty {args} {
            foreach side {setup hold} {
                set at [lsearch $args -$side]
                if {$at >= 0} { dict set ::uncertainty $side [lindex $args [expr {$at + 1}]] }
            }
        }
        proc unknown {args} {}
    }
    set handle [open $sdc]
    $stub eval [read $handle]
    close $handle
    set result [list [$stub eval {set delays}] [$stub eval {set derates}] [$stub eval {set uncertainty}]]
    interp delete $stub
    return $result
}

if {[catch {bank_constraints $bank_sdc} parsed]} { fail "$bank_sdc: $parsed" }
lassign $parsed bank_delays bank_derates bank_uncertainty
if {![llength $bank_delays] || ![dict exists $bank_uncertainty setup] || ![dict exists $bank_uncertainty hold]} {
    fail "$bank_sdc gives no port delays or no clock uncertainty"
}

# the last delay that names a port wins, as in the sdc
proc budget {port direction side} {
    set base [regsub {\[[0-9]+\]$} $port {}]
    set found ""
    foreach delay $::bank_delays {
        lassign $delay kind kind_side value filter patterns
        if {$kind ne $direction || $kind_side ne $side} continue
        if {$filter ne "" && $filter ne "direction == $direction"} continue
        foreach pattern $patterns {
            if {[string match $pattern $port] || [string match $pattern $base]} { set found $value }
        }
    }
    return $found
}

# libraries of the corner
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $nldm/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# fakeram and fakeregfile have a typical view only, which the derates below allow for
foreach cell $macros { read_liberty $nldm/$cell.lib }

# both levels, the banks kept as instances of the bank's netlist
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design akola_hsp]} { fail "the netlists do not link" }
foreach bank $banks {
    set instance [get_cells -quiet $bank]
    if {$instance eq "" || [get_property $instance ref_name] ne "hsp_bank"} { fail "no instance $bank of hsp_bank" }
}

# parasitics
# signoff writes a flat layout's SPEF with '|' as its divider, so that a '/' in a name stays part
# of the name; sta holds such names from the Verilog with the '/' escaped, so the file is read
# from a copy with the divider set back to '/' and every '/' in a name escaped
proc readable_spef {file level} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider eq "/"} { return $file }
    if {$divider ne "|"} { fail "$file has the divider '$divider'" }
    set copy [file join [file dirname $::report] ${level}_[file tail $file]]
    exec sed -e {s#/#\\/#g} -e {s#^\*DIVIDER |$#*DIVIDER /#} -e {s#|#/#g} $file > $copy
    return $copy
}
file mkdir [file dirname $report]
set top_spef_read [readable_spef $top_spef akola_hsp]
set bank_spef_read [readable_spef $bank_spef hsp_bank]

proc read_parasitics {} {
    read_spef $::top_spef_read
    foreach bank $::banks { read_spef -path $bank $::bank_spef_read }
}
read_parasitics

# constraints: the top's sdc, then the bank's derates on its own macros
set ::clock_tree_built 1
if {[catch {read_sdc $top_sdc} message]} { fail "$top_sdc: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }
set_operating_conditions -analysis_type on_chip_variation
foreach derate $bank_derates {
    lassign $derate words patterns
    set cells [get_lib_cells -quiet $patterns]
    if {$cells eq ""} { fail "the bank's derate names no library cell: $patterns" }
    set_timing_derate {*}$words $cells
}
# a later set_load reaches the nets' reduced models only once the parasitics are read again
read_parasitics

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

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

set misses 0
proc judge {ok text} {
    if {$ok} { puts "ok   $text" } else { puts "MISS $text"; incr ::misses }
}

set missing [unannotated_drivers]
judge [expr {![llength $missing]}] "parasitics: [llength $missing] drivers not or partly annotated[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]"

# slack over both levels
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
judge [expr {$setup_wns >= 0}] "$mode $corner setup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
judge [expr {$hold_wns >= 0}] "$mode $corner hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"

# mean clock arrival at each bank's own registers, from which its budgets count
set clock [sta::find_clock clk]
if {$clock eq "NULL"} { fail "$top_sdc creates no clock clk" }
set period [$clock period]
set latencies [::clock_arrival::latencies $macros]
if {![dict exists $latencies clk]} { fail "clk reaches no register" }
foreach bank $banks {
    set values [lmap {pin corners} [dict get $latencies clk] {
        if {![string match $bank/* [get_full_name $pin]]} continue
        lindex $corners 1
    }]
    if {![llength $values]} { fail "clk reaches no register in $bank" }
    set mean($bank) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts "$bank: mean clock arrival [ps $mean($bank)] ps at [llength $values] registers"
}

# the latest or earliest arrival, or the tightest required time, of the clocked paths at some pins
proc pin_time {pins side what} {
    if {$what eq "arrival"} { set pick $side } else { set pick [expr {$side eq "max" ? "min" : "max"}] }
    set times {}
    foreach pin $pins {
        foreach vertex [$pin vertices] {
            foreach edge {rise fall} {
                set paths [$vertex path_iterator $edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![string match "* clk *" " [$path tag] "]} continue
                    set time [expr {$what eq "arrival" ? [$path arrival] : [$path required]}]
                    if {abs($time) < 1e-3} { lappend times $time }
                }
                $paths finish
            }
        }
    }
    if {![llength $times]} { return "" }
    return [tcl::mathfunc::$pick {*}$times]
}

# each bank pin against its own budget
# The wire across the boundary is charged to the budget: input arrivals are taken at the bank's
# loads for max and at the top's driver for min, output required times at the bank's driver for
# max and at the top's loads for min.
set unit [sta::time_sta_ui 1.0]
set rows {}
foreach bank $banks {
    set untimed {}
    foreach hpin [get_pins $bank/*] {
        set port [string range [get_full_name $hpin] [string length $bank/] end]
        set direction [get_property $hpin direction]
        if {$port eq "clk" || $direction ni {input output}} continue
        set inside {}
        set outside {}
        set connected [$hpin connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {![$leaf is_leaf] && ![$leaf is_top_level_port]} continue
            if {[string match $bank/* [get_full_name $leaf]]} { lappend inside $leaf } else { lappend outside $leaf }
        }
        $connected finish
        foreach side {max min} {
            set value [budget $port $direction $side]
            if {$value eq ""} { judge 0 "$bank/$port has no $side budget in $bank_sdc"; continue }
            set loads [expr {($direction eq "input") == ($side eq "max")}]
            set pins {}
            foreach leaf [expr {$side eq "max" ? $inside : $outside}] {
                if {$loads ? [$leaf is_load] : [$leaf is_driver]} { lappend pins $leaf }
            }
            set time [pin_time $pins $side [expr {$direction eq "input" ? "arrival" : "required"}]]
            if {$time eq ""} { lappend untimed "$port/$side"; continue }
            # used budget, counted from the bank's mean clock arrival as its sdc counts it
            if {$direction eq "input"} {
                set used [expr {($time - $mean($bank)) * $unit}]
            } elseif {$side eq "max"} {
                set used [expr {($period + $mean($bank) - $time) * $unit - [dict get $bank_uncertainty setup]}]
            } else {
                set used [expr {($mean($bank) - $time) * $unit + [dict get $bank_uncertainty hold]}]
            }
            set margin [expr {$side eq "max" ? $value - $used : $used - $value}]
            lappend rows [list $bank $direction $side $port $used $value $margin]
        }
    }
    if {[llength $untimed]} { puts "$bank: [llength $untimed] pin sides carry no clocked path in $mode (constant or unused): [lrange $untimed 0 7][expr {[llength $untimed] > 8 ? " ..." : ""}]" }
}
if {![llength $rows]} { fail "no bank pin was timed" }

foreach bank $banks {
    foreach direction {input output} {
        foreach side {max min} {
            set group [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $bank] $direction] $side]
            if {![llength $group]} { judge 0 "$bank: no $direction pin timed for $side"; continue }
            lassign [lindex [lsort -real -index 6 $group] 0] - - - port used value margin
            set words [expr {$side eq "max" ? "at most" : "at least"}]
            judge [expr {$margin >= 0}] [format "%s %s %s budget: worst %s %.1f ps (%s %s), %d pins" $bank $direction $side $port $used $words $value [llength $group]]
        }
    }
}

# worst paths and every pin's budget to the report
file mkdir [file dirname $report]
sta::redirect_file_begin $report
puts "flat timing, mode $mode, corner $corner"
puts "top: $top_netlist $top_spef"
puts "bank: $bank_netlist $bank_spef"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded
puts "drivers not or partly annotated: [llength $missing]"
foreach name $missing { puts "  $name" }
puts "bank pins: instance direction side port used_ps budget_ps margin_ps"
foreach row [lsort -real -index 6 $rows] { puts [format "%s %s %s %s %.1f %s %.1f" {*}$row] }
sta::redirect_file_end

if {$misses} {
    puts "flat_timing: $misses misses in $mode at $corner, see $report"
    exit 1
}
puts "flat_timing: $mode at $corner met, see $report"
exit 0
