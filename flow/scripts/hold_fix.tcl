# Hold misses mended by delay buffers at their endpoints
# repair_timing -hold on the top's global-route parasitics ran 38 minutes without leaving its first
# iteration (953 endpoints at -58.0 ps, run T24), so a level may mend hold there by this step
# instead (global_route_hold_repair "endpoints"). Every data pin of a scan flop and every input
# of a macro or hardened block that misses hold by more than the margin at any loaded corner gets
# a chain of BUFx2 cells at the pin, as many as the miss needs at the fast corner's stage delay,
# but no more than the pin's setup slack less a reserve allows at the slow corner's. The cells
# are then legalized and their nets routed again, and the step repeats up to three rounds.
proc hold_endpoints {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            foreach name {D SI} { lappend pins [list [get_pins [$inst getName]/$name] [$inst findITerm $name]] }
        } elseif {[$master isBlock]} {
            foreach term [$inst getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
                set name [string map {[ \\[ ] \\]} [[$term getMTerm] getName]]
                # a pin that the macro's timing view leaves out has no hold check to mend
                set pin [get_pins -quiet [$inst getName]/$name]
                if {$pin ne ""} { lappend pins [list $pin $term] }
            }
        }
    }
    return $pins
}

proc fix_hold_endpoints {margin_ps fast_stage_ps slow_stage_ps setup_reserve_ps displacement {max_minutes 15}} {
    set buffer_cell BUFx2_ASAP7_75t_R
    set block [ord::get_db_block]
    set pins [hold_endpoints]
    for {set round 1} {$round <= 3} {incr round} {
        set inserted 0
        set mended 0
        set short 0
        set worst 0.0
        set misses {}
        foreach item $pins {
            lassign $item pin term
            set slack [get_property $pin slack_min]
            if {$slack >= $margin_ps} continue
            set worst [expr {min($worst, $slack)}]
            lappend misses [list $pin $term $slack [get_property $pin slack_max]]
        }
        puts [format "hold fix: round %d, %d endpoints under %.1f ps, worst %.1f ps" $round [llength $misses] $margin_ps $worst]
        if {![llength $misses]} break
        # Inserted on global-route parasitics, each buffer had its nets routed again at once: the first
        # round of T27 (704 endpoints) ran 25 minutes without an end. The buffers therefore go in on
        # placement estimates, and the global router routes their nets once, at the end of the round.
        # A round also stops inserting after max_minutes, and says so.
        estimate_parasitics -placement
        global_route -start_incremental
        set started [clock seconds]
        set left 0
        foreach miss $misses {
            if {[clock seconds] - $started > 60 * $max_minutes} { incr left; continue }
            lassign $miss pin term slack setup
            set wanted [expr {int(ceil(($margin_ps - $slack) / $fast_stage_ps))}]
            set allowed [expr {int(floor(($setup - $setup_reserve_ps) / $slow_stage_ps))}]
            set count [expr {min($wanted, $allowed)}]
            if {$count < $wanted} { incr short }
            if {$count < 1} continue
            set box [$term getBBox]
            set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location $location \
                    -buffer_name hold_fix -net_name hold_fix_net
            }
            incr inserted $count
            incr mended
        }
        detailed_placement -max_displacement $displacement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        puts "hold fix: round $round, $inserted buffers on $mended endpoints, $short endpoints held short by their setup slack, $left left when the round's $max_minutes minutes ran out"
        if {!$inserted} break
    }
}
