# Static IR drop of the top with each macro's current spread over its supply vias
#
# The sign-off IR run of the top hangs each hardened bank's whole current (57.9 mW, 83 mA) and
# each register file's on one node at the macro's centre, which the top's grid reaches at one
# point: in run T22 its worst drop (43.6 mV, 6.22%) was that node of u_bank2, and the M6 strap
# nearest each bank's centre carried 4.4 mA through every one of its vias across the die. In
# silicon a bank draws its current through the top's V5 vias on its M5 supply pins, each from the
# bank cells nearest to it. This check solves the top's grid with that spread, with the solver
# that the flow uses (OpenROAD's analyze_power_grid):
#
# * every top instance draws the power of the top's sign-off run (power/instances.tsv), and each
#   register file also the power that the configuration adds to it (power.macro_mw);
# * a bank's power comes from the bank's own sign-off run as a map of points
#   (scripts/bank_power_map.py); each point is moved into the top through the bank's placement and
#   given to the nearest of the net's vias that land on the bank's supply pins, where a small sink
#   cell draws it; a register file's power is shared evenly among the vias on its pins;
# * the net is fed over its M9 pin shapes, or, with SOURCES, at the bump points of the sign-off
#   configuration's sources table, as sign-off does; layer and via resistances per square are
#   the kit's (setRC.tcl, per micron of a minimum-width wire); the kit gives none above M7, so M8
#   and M9 take M7's per square and V9 takes V8's.
#
# The drop below a bank's supply pins is the bank's own (its sign-off run feeds it over those
# pins), so the flat drop at a bank is the top's drop at its vias plus the bank's own figure.
# The report gives that figure and the worst drop at the top's own cells, and
# scripts/flat_ir_drop.py judges them.
#
# Settings (environment): ODB the top's final database, NET (VDD or VSS), POWER the top's
# instances.tsv, BANK_MAP the bank's power map, BANK_DROP_PCT the bank's own drop on NET in
# percent, REPORT the output file, SOURCES (optional) the sources table, and STEP (build, then
# solve). Exit 0 when both figures are written, 2 when the check cannot run.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}
proc fail {message} {
    puts "flat_ir: cannot run: $message"
    exit 2
}

set database [setting ODB]
set net_name [setting NET]
set power_file [setting POWER]
set bank_map [setting BANK_MAP]
set bank_drop_pct [setting BANK_DROP_PCT]
set report [setting REPORT]
set step [setting STEP build]
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : ""}]
if {$step ni {build solve}} { fail "STEP must be build or solve" }
set scratch [file rootname $report].odb
set powers [file rootname $report].power.tsv
set supply_v 0.7
# the power that the configuration adds to each macro of the top (power.macro_mw)
set macro_mw {}
set limits signoff/akola_hsp.limits.toml
if {![file readable $limits]} { fail "no $limits" }
foreach line [split [read [open $limits]] \n] {
    if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} { dict set macro_mw $master $milliwatts }
}
foreach file [list $database $power_file $bank_map] {
    if {![file readable $file]} { fail "no file $file" }
}
if {$net_name ni {VDD VSS}} { fail "NET must be VDD or VSS" }
if {![string is double -strict $bank_drop_pct]} { fail "BANK_DROP_PCT '$bank_drop_pct' is not a number" }

# OpenSTA knows only the masters that exist when the database is read, and the solver looks up
# every instance's cell: the sink cells are made in a first session (build), which writes a
# scratch database and the power of every instance, and a second session (solve) reads both.
read_db [expr {$step eq "solve" ? $scratch : $database}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { fail "$database has no net $net_name" }

# resistances per square from the kit's per-micron values of minimum-width wires
set setrc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![file readable $setrc]} { fail "no $setrc" }
set ohms {}
foreach line [split [read [open $setrc]] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> layer kohm_per_um]} {
        set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        dict set ohms $layer [expr {$kohm_per_um * 1000.0 * $width}]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> layer kohm]} {
        dict set ohms $layer [expr {$kohm * 1000.0}]
    }
}
# the kit gives no value above M7: M8 and M9 take M7's per square, the highest of the stack
if {![dict exists $ohms M7]} { fail "$setrc gives no M7" }
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
if {![dict exists $ohms V8]} { fail "$setrc gives no V8" }
dict set ohms V9 [dict get $ohms V8]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![dict exists $ohms $layer]} { fail "no resistance for $layer" }
    [$tech findLayer $layer] setResistance [dict get $ohms $layer]
}
puts "flat_ir: ohms per square or cut: $ohms"
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply_v }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set scene [sta::cmd_scene]
if {$step eq "solve"} {
    set handle [open $powers]
    set total 0.0
    set bank_sinks {}
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name watts
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "$name of $powers is not in $scratch" }
        psm::set_inst_power $inst $scene $watts
        set total [expr {$total + $watts}]
        if {[string match flat_ir_sink_u_bank* $name]} { dict set bank_sinks $name 1 }
    }
    close $handle
    puts [format "flat_ir: %s, %.2f mW in all" $net_name [expr {1e3 * $total}]]

    # feed points: the net's pin shapes, or the bump points of a sources table ([power] sources)
    set feed "its [llength [$net getBTerms]] pins"
    if {$sources_file ne ""} {
        if {![file readable $sources_file]} { fail "no sources table $sources_file" }
        set points {}
        set inside 0
        foreach line [split [read [open $sources_file]] \n] {
            if {[regexp "^sources\\.(\\w+) = \\\[" $line -> rail]} { set inside [expr {$rail eq $net_name}]; continue }
            if {$inside && [regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer px py]} { lappend points $layer $px $py }
        }
        if {![llength $points]} { fail "$sources_file gives no source point for $net_name" }
        # the pins become plain wires, and the points become the pins
        set wire [odb::dbSWire_create $net ROUTED]
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                }
                odb::dbBPin_destroy $pin
            }
        }
        set port [lindex [$net getBTerms] 0]
        set pin [odb::dbBPin_create $port]
        set half [expr {$dbu / 10}]
        foreach {layer px py} $points {
            set x [expr {round($px * $dbu)}]
            set y [expr {round($py * $dbu)}]
            odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        }
        $pin setPlacementStatus FIRM
        set feed "[expr {[llength $points] / 3}] points of $sources_file"
    }
    puts "flat_ir: $net_name fed at $feed"
    set voltages [file rootname $report].voltage.csv
    analyze_power_grid -net $net_name -voltage_file $voltages

    # worst drop at the top's own cells and at the banks' vias
    set worst_top 0.0
    set worst_top_at ""
    set worst_bank 0.0
    set worst_bank_at ""
    set handle [open $voltages]
    gets $handle
    set rows 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {![string is double -strict $volts]} { fail "unparsed line of $voltages: $line" }
        incr rows
        set drop [expr {$net_name eq "VDD" ? $supply_v - $volts : $volts}]
        if {[dict exists $bank_sinks $instance]} {
            if {$drop > $worst_bank} { set worst_bank $drop; set worst_bank_at "$instance ($x, $y)" }
        } elseif {[string match flat_ir_sink_* $instance]} {
            if {$drop > $worst_top} { set worst_top $drop; set worst_top_at "register file via $instance ($x, $y)" }
        } else {
            if {$drop > $worst_top} { set worst_top $drop; set worst_top_at "$instance ($x, $y)" }
        }
    }
    close $handle
    if {!$rows} { fail "$voltages holds no node" }
    set top_pct [expr {100.0 * $worst_top / $supply_v}]
    set bank_pct [expr {100.0 * $worst_bank / $supply_v + $bank_drop_pct}]
    set lines [list \
        "flat_ir: $net_name of $database, macros' current over their vias, fed at $feed" \
        [format "top cells       %6.3f %% (%.1f mV) at %s" $top_pct [expr {1e3 * $worst_top}] $worst_top_at] \
        [format "bank vias       %6.3f %% (%.1f mV) at %s, plus the bank's own %.3f %%: %.3f %%" \
            [expr {100.0 * $worst_bank / $supply_v}] [expr {1e3 * $worst_bank}] $worst_bank_at $bank_drop_pct $bank_pct]]
    foreach line $lines { puts $line }
    set handle [open $report w]
    puts $handle [join $lines \n]
    close $handle
    exit 0
}

# the top's own instances
set powers_out {}
set handle [open $power_file]
set header [split [gets $handle] \t]
set name_at [lsearch $header instance]
set watts_at [lsearch $header total_w]
if {$name_at < 0 || $watts_at < 0} { fail "$power_file has no instance and total_w columns" }
set tsv_watts {}
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    dict set tsv_watts [string map {\\ {}} [lindex $fields $name_at]] [lindex $fields $watts_at]
}
close $handle
set top_watts 0.0
set matched 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $tsv_watts $name]} continue
    incr matched
    if {[[$inst getMaster] isBlock]} continue
    set watts [dict get $tsv_watts $name]
    dict set powers_out [$inst getName] $watts
    set top_watts [expr {$top_watts + $watts}]
}
set unplaced [expr {[dict size $tsv_watts] - $matched}]
if {$unplaced} { fail "$unplaced instances of $power_file are not in $database" }

# the net's vias on each macro's supply pins, and a sink cell on each
set lib [odb::dbLib_create [ord::get_db] flat_ir_sinks $tech /]
proc sink_master {layer} {
    set name flat_ir_sink_$layer
    set master [$::lib findMaster $name]
    if {$master ne "NULL"} { return $master }
    set master [odb::dbMaster_create $::lib $name]
    $master setWidth 24
    $master setHeight 24
    $master setType CORE
    set mterm [odb::dbMTerm_create $master $::net_name INOUT [expr {$::net_name eq "VDD" ? "POWER" : "GROUND"}]]
    set mpin [odb::dbMPin_create $mterm]
    odb::dbBox_create $mpin [$::tech findLayer $layer] 0 0 24 24
    $master setFrozen
    return $master
}

# each macro's supply-pin layer, and the net's vias that land on it inside the macro
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} { fail "[$inst getName] has no $net_name pin" }
    set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
    dict set macros [$inst getName] [list $inst $layer {}]
}
foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        dict for {name entry} $macros {
            lassign $entry inst layer vias
            if {$bottom ne $layer} continue
            set box [$inst getBBox]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            dict set macros $name [list $inst $layer [lappend vias [list $x $y]]]
            break
        }
    }
}

# the bank's power map, in um from its origin
set bank_points {}
set handle [open $bank_map]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    lassign [split $line \t] px py pw
    lappend bank_points [expr {round($px * $dbu)}] [expr {round($py * $dbu)}] $pw
}
close $handle
if {![llength $bank_points]} { fail "$bank_map holds no point" }

set sink_count 0
set sink_watts 0.0
dict for {name entry} $macros {
    lassign $entry inst layer vias
    if {![llength $vias]} { fail "no via of $net_name lands on the $layer pins of $name" }
    set master_name [[$inst getMaster] getName]
    set share [dict create]
    if {$master_name eq "hsp_bank"} {
        # each point of the map goes to the nearest via, found in 5 um buckets
        set bucket [expr {5 * $dbu}]
        set buckets [dict create]
        set index 0
        foreach via $vias {
            lassign $via x y
            dict lappend buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" $index
            incr index
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set orient [$inst getOrient]
        foreach {px py pw} $bank_points {
            switch $orient {
                R0 { set x [expr {$x0 + $px}]; set y [expr {$y0 + $py}] }
                MX { set x [expr {$x0 + $px}]; set y [expr {$y1 - $py}] }
                MY { set x [expr {$x1 - $px}]; set y [expr {$y0 + $py}] }
                R180 { set x [expr {$x1 - $px}]; set y [expr {$y1 - $py}] }
                default { fail "$name stands $orient, which this check does not map" }
            }
            set bx [expr {$x / $bucket}]
            set by [expr {$y / $bucket}]
            set best -1
            for {set reach 1} {$best < 0 || $reach <= 2} {incr reach} {
                for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
                    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
                        if {![dict exists $buckets "$i,$j"]} continue
                        foreach candidate [dict get $buckets "$i,$j"] {
                            lassign [lindex $vias $candidate] vx vy
                            set distance [expr {hypot($vx - $x, $vy - $y)}]
                            if {$best < 0 || $distance < $best_distance} { set best $candidate; set best_distance $distance }
                        }
                    }
                }
                if {$reach > 40} { fail "no via of $net_name near ($x, $y) in $name" }
            }
            dict set share $best [expr {[expr {[dict exists $share $best] ? [dict get $share $best] : 0.0}] + $pw}]
        }
    } else {
        if {![dict exists $macro_mw $master_name]} { fail "$limits adds no power to $master_name" }
        set watts [expr {[dict get $macro_mw $master_name] * 1e-3}]
        set key [string map {\\ {}} $name]
        if {[dict exists $tsv_watts $key]} { set watts [expr {$watts + [dict get $tsv_watts $key]}] }
        for {set index 0} {$index < [llength $vias]} {incr index} {
            dict set share $index [expr {$watts / [llength $vias]}]
        }
    }
    set master [sink_master $layer]
    set flat [string map {/ _ \\ {} [ _ ] _ . _} $name]
    dict for {index watts} $share {
        lassign [lindex $vias $index] x y
        set sink [odb::dbInst_create $block $master flat_ir_sink_${flat}_$index]
        $sink setLocation [expr {$x - 12}] [expr {$y - 12}]
        $sink setPlacementStatus PLACED
        [$sink findITerm $net_name] connect $net
        dict set powers_out [$sink getName] $watts
        incr sink_count
        set sink_watts [expr {$sink_watts + $watts}]
    }
    puts [format "flat_ir: %s, %.3f mW over %d of its %d vias on %s" $name [expr {1e3 * [tcl::mathop::+ {*}[dict values $share]]}] [dict size $share] [llength $vias] $layer]
}
puts [format "flat_ir: %s, top cells %.2f mW, macros %.2f mW over %d sinks" $net_name [expr {1e3 * $top_watts}] [expr {1e3 * $sink_watts}] $sink_count]
set handle [open $powers w]
dict for {name watts} $powers_out { puts $handle "$name\t$watts" }
close $handle
write_db $scratch
exit 0
