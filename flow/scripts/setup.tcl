set level $::env(LEVEL)
set out_dir $::env(FLOW_OUT)
source flow/$level/settings.tcl
source flow/scripts/kit.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $out_dir/reports

foreach lef [kit_lefs] { read_lef $lef }
foreach cell $macro_cells { read_lef [kit_macro_lef $cell] }
foreach lef $extra_lefs { read_lef $lef }

foreach lib [kit_libs SS] { read_liberty $lib }
foreach cell $macro_cells { read_liberty [kit_macro_lib $cell] }
foreach lib $extra_libs { read_liberty $lib }

proc read_constraints {} {
    read_sdc $::sdc_file
    foreach port $::flow_free_ports { unset_case_analysis [get_ports $port] }
    source $::kit_dir/setRC.tcl
    set_dont_use $::dont_use
    set_max_fanout $::max_fanout [current_design]
}

# RVT is the base threshold, and only timing repair may reach for the faster ones
proc restrict_vt {} {
    set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
}

proc release_vt {} {
    unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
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
