# Cells in front of a macro's pin edge, by kind and by what they connect to
#
#   openroad -no_init -exit scripts/regfile_front.tcl
#   env: FRONT_ODB (database), FRONT_MACRO (instance name), FRONT_FROM_UM and FRONT_TO_UM (the
#   column in front of the pin edge, measured from it; default 2 and 6, past a 2 um halo)
#
# The pin edge is the macro's east edge when it stands MY and its west edge when it stands R0
# (the register files' and SRAMs' pins are on their west edge in R0). A cell counts when its
# left edge (east of the macro) or right edge (west of it) lies in the column and it overlaps the
# macro's height. Each cell is counted once: on the macro's nets (with the pin group of the first
# such net), a buffer on other nets (by the prefix the repair step gave it, and by the unit of
# the first non-buffer driver behind it), or other logic. An unknown macro or an empty column is
# an error, never an empty report.

set odb $::env(FRONT_ODB)
set macro_name $::env(FRONT_MACRO)
set from_um [expr {[info exists ::env(FRONT_FROM_UM)] ? $::env(FRONT_FROM_UM) : 2.0}]
set to_um [expr {[info exists ::env(FRONT_TO_UM)] ? $::env(FRONT_TO_UM) : 6.0}]

read_db $odb
set block [ord::get_db_block]
set macro [$block findInst $macro_name]
if {$macro eq "NULL"} { error "regfile_front: no instance $macro_name in $odb" }
set box [$macro getBBox]
set east [expr {[$macro getOrient] eq "MY"}]
set from [ord::microns_to_dbu $from_um]
set to [ord::microns_to_dbu $to_um]

set macro_nets {}
foreach term [$macro getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        regsub {\[.*} [[$term getMTerm] getName] {} group
        dict set macro_nets [$net getName] $group
    }
}

proc source_unit {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "port" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    set name [$inst getName]
    return [expr {[regexp {^(u_[a-z_]+)/} $name -> unit] ? $unit : "top"}]
}

set total 0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set master_name [$master getName]
    if {[regexp {^(TAP|FILL|DECAP)} $master_name]} continue
    set cell_box [$inst getBBox]
    if {[$cell_box yMax] <= [$box yMin] || [$cell_box yMin] >= [$box yMax]} continue
    if {$east} {
        set distance [expr {[$cell_box xMin] - [$box xMax]}]
    } else {
        set distance [expr {[$box xMin] - [$cell_box xMax]}]
    }
    if {$distance < $from || $distance > $to} continue
    incr total
    set on ""
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [dict exists $macro_nets [$net getName]]} {
            set on [dict get $macro_nets [$net getName]]
            break
        }
    }
    if {$on ne ""} {
        dict incr counts "on the macro's nets: $on"
    } elseif {[string match BUF* $master_name]} {
        regsub {[0-9_]+$} [lindex [split [$inst getName] /] end] {} prefix
        dict incr counts "buffer, by name: $prefix"
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            dict incr counts "buffer, by source unit: [source_unit [$input getNet]]"
        }
    } else {
        set name [$inst getName]
        dict incr counts "other logic, by unit: [expr {[regexp {^(u_[a-z_]+)/} $name -> unit] ? $unit : {top}}]"
    }
}
if {$total == 0} { error "regfile_front: no cell in the column $from_um to $to_um um in front of $macro_name" }
puts [format "regfile_front: %s (%s), %d cells %.1f to %.1f um in front of its pin edge" \
    $macro_name [$macro getOrient] $total $from_um $to_um]
foreach key [lsort [dict keys $counts]] {
    puts [format "  %-60s %5d" $key [dict get $counts $key]]
}
