set sdc_mode $::env(SDC_MODE)
set sdc_corner $::env(SDC_CORNER)
set sdc_source $::env(SDC_SOURCE)
set flow_corners [list $sdc_corner]
source flow/scripts/setup.tcl

read_db $out_dir/$sdc_source.odb

set mode_sdc constraints/${top}_$sdc_mode.sdc
set handle [open $mode_sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set references [lsearch -all -inline -regexp $lines {^\s*set outside \[at_mean_arrival \w+\]\s*$}]
if {[llength $references] != 1} { error "handoff_sdc: $mode_sdc sets \$outside [llength $references] times" }
regexp {at_mean_arrival (\w+)} [lindex $references 0] -> clock

proc read_parasitics {} {
    if {[file exists $::out_dir/$::sdc_source.spef]} {
        read_spef $::out_dir/$::sdc_source.spef
    } else {
        puts "handoff_sdc: no $::sdc_source.spef, parasitics estimated from placement"
        source $::kit_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
}

# parasitics before the SDC, as sign-off reads them, and again for the loads that the SDC sets
read_parasitics
set clock_tree_built 1
read_sdc $mode_sdc
read_parasitics

# The mode's SDC counts its port delays from a reference register, the one nearest the mean
# clock arrival, which the sign-off installation's helper finds, and OpenSTA takes that
# register's late arrival for -max and its early arrival for -min. The hand-off copy carries
# both arrivals at this corner as numbers and propagates the clocks itself, as the helper does
# after the tree, so that it reads without the helper.
set chosen [array names ::clock_arrival::chosen $clock,*]
if {[llength $chosen] != 1} { error "handoff_sdc: no reference register for $clock" }
set reference_pin $::clock_arrival::chosen([lindex $chosen 0])
set vertex [lindex [$reference_pin vertices] 0]
foreach side {min max} {
    sta::worst_slack_cmd $side
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { error "handoff_sdc: no $side clock arrival at [sta::get_full_name $reference_pin]" }
    set arrival($side) [sta::time_sta_ui [$path arrival]]
}
set mean_arrival [mean_clock_arrival $clock]
puts [format "handoff_sdc: %s at %s, reference %s, early %.1f ps, late %.1f ps, mean of the registers %.1f ps" \
    $clock $sdc_corner [sta::get_full_name $reference_pin] $arrival(min) $arrival(max) $mean_arrival]

set written [list \
    "# written by flow/scripts/handoff_sdc.tcl from $mode_sdc for the $sdc_corner corner of $sdc_source.odb" \
    ""]
set replaced 0
foreach line $lines {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} continue
    if {$line eq [lindex $references 0]} {
        lappend written "# clocks propagated through the built tree" "set_propagated_clock \[all_clocks\]"
        lappend written [format "# port delays count from %s, %.1f ps late for -max and %.1f ps early for -min" \
            [sta::get_full_name $reference_pin] $arrival(max) $arrival(min)]
        continue
    }
    if {[regexp {^(\s*set_(input|output)_delay) \{\*\}\$outside -(max|min) (-?[0-9.]+) (.+)$} $line -> command direction side delay ports]} {
        set offset [expr {$direction eq "input" ? $arrival($side) : -$arrival($side)}]
        lappend written [format "%s -clock %s -%s %.1f %s" $command $clock $side [expr {$delay + $offset}] $ports]
        incr replaced
        continue
    }
    if {[regexp {outside|at_mean_arrival|signoff} $line]} { error "handoff_sdc: $mode_sdc has a line this script does not write out: $line" }
    lappend written $line
}
if {!$replaced} { error "handoff_sdc: $mode_sdc sets no port delay from the reference register" }

set handoff_sdc $out_dir/${top}_${sdc_mode}_$sdc_corner.sdc
set handle [open $handoff_sdc w]
puts $handle [join $written \n]
close $handle
puts "handoff_sdc: $handoff_sdc, $replaced port delays"
