set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# sizes from the bank abstract and the site
set bank_master [[ord::get_db] findMaster hsp_bank]
set bank_w [um [$bank_master getWidth]]
set bank_h [um [$bank_master getHeight]]
set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_w [um [$site getWidth]]
set row_h [um [$site getHeight]]
set halo $::macro_halo_um

# the core holds the two banks of a column and their plain channel, so the channel takes the rounding
set margin [expr {ceil($::edge_margin_um / $row_h - 1e-6) * $row_h}]
set core_h [expr {floor((2 * $bank_h + $::bank_channel_um) / $row_h) * $row_h}]
set die_h [expr {$core_h + 2 * $margin}]
set core_w [expr {floor(($::die_aspect * $die_h - 2 * $margin) / $site_w) * $site_w}]
set die_w [expr {$core_w + 2 * $margin}]
set strip_w [expr {floor(($core_w - 2 * $bank_w - $::spine_width_um) / 2 / $site_w) * $site_w}]
if {$strip_w < $::strip_width_um - 1.0} {
    error "strips of $strip_w um are narrower than the planned $::strip_width_um um"
}

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $::kit_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set mid_y [expr {($core_y0 + $core_y1) / 2}]

# slices west to east
set west_column_x [expr {$core_x0 + $strip_w}]
set spine_x [expr {$west_column_x + $bank_w}]
set east_column_x [expr {$spine_x + $::spine_width_um}]
set east_strip_x [expr {$east_column_x + $bank_w}]
set channel [expr {$core_h - 2 * $bank_h}]
if {$channel > $::bank_channel_um + 1e-6} {
    error "bank channel of $channel um is wider than $::bank_channel_um um"
}

# banks face the spine with their crossbar (east) edge
set north_y [expr {$core_y1 - $bank_h}]
set south_y $core_y0
foreach {name x y orient} [list \
    u_bank0 $west_column_x $north_y R0 \
    u_bank2 $west_column_x $south_y MX \
    u_bank1 $east_column_x $north_y MY \
    u_bank3 $east_column_x $south_y R180] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "bank instance $name not found"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# banks on the routing tracks
# Each bank's crossbar pins are 24 nm squares on M4 at its spine edge, one on every other M4 track
# of the bank. In T22 they lay 6 nm off the top's M4 tracks, so pin access found no planar access
# point on any of them until the route stage moved the banks in y. The east banks' pins then still
# held no M5 track (x = 283.042 to 283.066 um, tracks at 283.020 and 283.068), and the router's
# first pass left 6,416 markers along that edge (via and M5 spacing, shorts between neighbouring
# pins' vias) against 166 along the west banks' edge, whose pins hold one. Each bank is therefore
# moved by the least step that centres its M4 pins on the top's M4 tracks in y and on an M5 track
# in x: down for the north banks and up for the south ones, so that every bank stays in the core.
proc pin_track_step {offsets pitch} {
    if {[dict size $offsets] != 1} {
        error "floorplan: a bank's M4 pins lie at [dict size $offsets] offsets to the tracks: $offsets"
    }
    return [lindex [dict keys $offsets] 0]
}
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inst [$block findInst $name]
    set y_offsets {}
    set x_offsets {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName] ne "M4"} continue
        set box [$term getBBox]
        set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
        dict incr y_offsets [expr {(($y_centre - $m4_origin) % $m4_pitch + $m4_pitch) % $m4_pitch}]
        dict incr x_offsets [expr {(($x_centre - $m5_origin) % $m5_pitch + $m5_pitch) % $m5_pitch}]
    }
    set y_offset [pin_track_step $y_offsets $m4_pitch]
    set x_offset [pin_track_step $x_offsets $m5_pitch]
    set dy [expr {$name in {u_bank0 u_bank1} ? -$y_offset : ($y_offset == 0 ? 0 : $m4_pitch - $y_offset)}]
    set dx [expr {$x_offset <= $m5_pitch / 2 ? -$x_offset : $m5_pitch - $x_offset}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        error "floorplan: $name leaves the core once on the tracks"
    }
    puts "floorplan: $name moved by $dx nm in x and $dy nm in y onto the M5 and M4 tracks"
}

# register files face the logic of their strip with their pin (west) edge
set regfiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend regfiles [$inst getName]
    }
}
set regfiles [lsort $regfiles]
set west_regfiles [lsearch -all -inline -regexp $regfiles {^u_read_tracker[./]}]
set east_regfiles [lsearch -all -inline -regexp $regfiles {^u_release_scheduler[./]}]
if {[llength $west_regfiles] != 2 || [llength $east_regfiles] != 1} {
    error "expected two read tracker and one slot table register file, found: $regfiles"
}
set regfile_master [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_w [um [$regfile_master getWidth]]
set regfile_h [um [$regfile_master getHeight]]
set regfile_gap [expr {2 * $halo + 2 * $row_h}]

set x [snap [expr {$west_column_x - $halo - $regfile_w}] $site_w]
set y [snap [expr {$mid_y + $regfile_gap / 2}] $row_h]
foreach name $west_regfiles {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set y [snap [expr {$mid_y - $regfile_gap / 2 - $regfile_h}] $row_h]
}

# the slot table stands at the west edge of the east strip, its centre slot_table_offset_um above
# the die's centre line (below it when negative); at 0 it faces the mouth of the channel between
# the east banks, through which the crossbar's lines reach the output stage
set slot_table_offset [expr {[info exists slot_table_offset_um] ? $slot_table_offset_um : 0.0}]
set x [snap [expr {$east_strip_x + $halo}] $site_w]
set y [snap [expr {$mid_y - $regfile_h / 2 + $slot_table_offset}] $row_h]
set inst [$block findInst [lindex $east_regfiles 0]]
$inst setOrient MY
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM

# rows only in the strips and the spine, so the bank columns and their channels stay plain
set slices [list \
    west $core_x0 [expr {$west_column_x - $halo}] \
    spine [expr {$spine_x + $halo}] [expr {$east_column_x - $halo}] \
    east [expr {$east_strip_x + $halo}] $core_x1]
foreach row [$block getRows] {
    set row_name [$row getName]
    set origin [$row getOrigin]
    set row_y [lindex $origin 1]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach {slice x0 x1} $slices {
        set start [expr {round(ceil(($x0 - $core_x0) / $site_w - 1e-6) * $site_w * $dbu) + [$core xMin]}]
        set sites [expr {int(floor(($x1 - [um $start]) / $site_w + 1e-6))}]
        odb::dbRow_create $block ${row_name}_$slice $site $start $row_y $orient HORIZONTAL $sites [$site getWidth]
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# room for the register files' pins to fan out
# Each register file has 208 signal pins on M4 along one 33.6 um edge, one on every third M4
# track. In T30 the placer packed the release scheduler's logic to 73% of the 5 um in front of
# the slot table's pin edge, and the router's fifth pass left 3,033 of its 3,268 markers there
# (vias to M5 and M4 spacing among the slot table's nets), with most of the top's DRC and LVS
# shorts. The rows are cut for regfile_pin_room_um beyond the halo in front of every register
# file's pin edge, over the file's height and its halo, so that no cell stands there and the
# nets can turn and change layer before they reach the logic. That made it worse (run T31, see
# regfile_pin_room_um in settings.tcl), so the level sets 0 and the rows keep to the halo.
proc cut_row_span {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set name [$row getName]
        set site [$row getSite]
        set site_w [$site getWidth]
        set row_y [$box yMin]
        set orient [$row getOrient]
        set start [$box xMin]
        set end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $start) / $site_w}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $start $row_y $orient HORIZONTAL $west_sites $site_w
        }
        set east_start [expr {$start + int(ceil(double($x1 - $start) / $site_w)) * $site_w}]
        set east_sites [expr {($end - $east_start) / $site_w}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $row_y $orient HORIZONTAL $east_sites $site_w
        }
    }
}
foreach name [expr {$::regfile_pin_room_um > 0 ? $regfiles : {}}] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set room [expr {round(($halo + $::regfile_pin_room_um) * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo * $dbu)}]
    # the pins lie on the master's west edge, which MY turns to the east
    if {[$inst getOrient] eq "MY"} {
        cut_row_span [$box xMax] $y0 [expr {[$box xMax] + $room}] $y1
    } else {
        cut_row_span [expr {[$box xMin] - $room}] $y0 [$box xMin] $y1
    }
    puts [format "floorplan: no rows within %.1f um of the pin edge of %s" [expr {$halo + $::regfile_pin_room_um}] $name]
}

# over a bank the top keeps to M6 and M7
# The bank's abstract is written without bloating, so its obstructions leave gaps on M1 to M5.
# Every one of those layers is obstructed over the bank but for the crossbar edge and the
# channel edge, where its pins are.
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $name] getBBox]
    set inset [expr {round(2.0 * $dbu)}]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$name in {u_bank0 u_bank2}} { set x1 [expr {$x1 - $inset}] } else { set x0 [expr {$x0 + $inset}] }
    if {$name in {u_bank0 u_bank1}} { set y0 [expr {$y0 + $inset}] } else { set y1 [expr {$y1 - $inset}] }
    foreach layer_name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    }
}

# pins
proc track_grid {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    lassign [$grid getGridPattern$axis 0] origin count step
    return [list [um $origin] [um $step]]
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# the line bit whose bank pin lies nearest the bank channel takes the free edge slot nearest the
# middle, so every bit crosses the bank column between its north and south bank pins
proc line_order {bank_bus top_bus} {
    set pins {}
    foreach mterm [$::bank_master getMTerms] {
        if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit] && $base eq $bank_bus} {
            set box [$mterm getBBox]
            lappend pins [list "$top_bus\[$bit\]" [expr {[$box yMin] + [$box yMax]}]]
        }
    }
    return [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
}

# pin centres lie 0.2 um inside the die edge
# from the middle of a side edge: north pins upward, south pins downward, then the line bits
proc place_side {x layer_name north south line} {
    lassign [track_grid $layer_name Y] origin track
    set count [expr {[llength $north] + [llength $south] + [llength $line]}]
    set step [expr {floor(($::core_y1 - $::core_y0) / ($count + 1) / $track) * $track}]
    set centre [expr {$origin + round(($::mid_y - $origin) / $track) * $track}]
    set slots {}
    set j 0
    foreach name $north {
        lappend slots $name $j
        incr j
    }
    set free_north $j
    set j -1
    foreach name $south {
        lappend slots $name $j
        incr j -1
    }
    set free_south $j
    foreach name $line {
        if {$free_north <= -$free_south} {
            lappend slots $name $free_north
            incr free_north
        } else {
            lappend slots $name $free_south
            incr free_south -1
        }
    }
    foreach {name j} $slots {
        place_pin -pin_name $name -layer $layer_name -location [list $x [expr {$centre + $j * $step}]] -pin_size {0.4 0.024}
    }
}

set west_north [concat clk h2d_data_valid [bus h2d_data_hdr 32] h2d_data_credit \
    d2h_req_valid [bus d2h_req_data 64] d2h_req_credit]
set west_south [concat rst_n h2d_snp_valid [bus h2d_snp_data 64] h2d_snp_credit \
    d2h_rsp_valid [bus d2h_rsp_data 16] d2h_rsp_credit]
place_side 0.2 M4 $west_north $west_south [line_order fill_line h2d_data_line]

set east_north [concat line_valid line_ready [bus line_slot 7] line_poison]
set east_south [concat sched_valid sched_ready [bus sched_data 64]]
place_side [expr {$die_w - 0.2}] M4 $east_north $east_south [line_order rd_line line_data]

# scan ports
# A bank's scan pins face the channel between the two banks of its column, and the rows nearest
# them are in the strip or the spine beside the column. Its ports go on the die edge beside the
# bank (north for u_bank0 and u_bank1), above or below that row area, where repair buffers can
# stand along the wire.
lassign [track_grid M5 X] origin track
set scan_step 2.0

proc edge_pin {name x y} {
    set x_track [expr {$::origin + round(($x - $::origin) / $::track) * $::track}]
    place_pin -pin_name $name -layer M5 -location [list $x_track $y] -pin_size {0.024 0.4}
}

set north_edge [expr {$die_h - 0.2}]
set south_edge 0.2
foreach {bank column_x edge_y} [list \
    0 $west_column_x $north_edge \
    2 $west_column_x $south_edge \
    1 $east_column_x $north_edge \
    3 $east_column_x $south_edge] {
    set inst [$block findInst u_bank$bank]
    set strip_side {}
    set spine_side {}
    for {set chain 0} {$chain < 4} {incr chain} {
        set box [[$inst findITerm "scan_out\[$chain\]"] getBBox]
        set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set bit [expr {4 * $bank + $chain}]
        set names [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
        set column_edge [expr {$column_x == $west_column_x ? $column_x : $column_x + $bank_w}]
        if {abs($pin_x - $column_edge) < $bank_w / 2} {
            lappend strip_side [list $pin_x $names]
        } else {
            lappend spine_side [list $pin_x $names]
        }
    }
    # each group spreads from the column edge into the strip or the spine, nearest pin first
    if {$column_x == $west_column_x} {
        set strip_x [expr {$column_x - $halo - $scan_step}]
        set strip_dir -1
        set inner_x [expr {$spine_x + $halo + $scan_step}]
        set inner_dir 1
    } else {
        set strip_x [expr {$column_x + $bank_w + $halo + $scan_step}]
        set strip_dir 1
        set inner_x [expr {$column_x - $halo - $scan_step}]
        set inner_dir -1
    }
    foreach {group x dir} [list $strip_side $strip_x $strip_dir $spine_side $inner_x $inner_dir] {
        set order [lsort -real -index 0 [lmap item $group {list [expr {-$dir * [lindex $item 0]}] [lindex $item 1]}]]
        foreach item $order {
            foreach name [lindex $item 1] {
                edge_pin $name $x $edge_y
                set x [expr {$x + $dir * $scan_step}]
            }
        }
    }
}

# The top's own chains take the flops in quarters from west to east (scan_stitch.tcl), so each
# chain's ports go on the south edge under the middle of its quarter, found from the flop count of
# each slice with the flops spread evenly across the slice.
set slice_flops [dict create west 0 spine 0 east 0]
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^u_(crossbar)[./]} $name]} {
        dict incr slice_flops spine
    } elseif {[regexp {^u_(release_scheduler|line_out)[./]} $name]} {
        dict incr slice_flops east
    } else {
        dict incr slice_flops west
    }
}
set slice_spans [list \
    west $core_x0 [expr {$west_column_x - $halo}] \
    spine [expr {$spine_x + $halo}] [expr {$east_column_x - $halo}] \
    east [expr {$east_strip_x + $halo}] $core_x1]
set total [expr {[dict get $slice_flops west] + [dict get $slice_flops spine] + [dict get $slice_flops east]}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set target [expr {($chain + 0.5) * $total / $scan_chains}]
    set passed 0
    foreach {slice x0 x1} $slice_spans {
        set count [dict get $slice_flops $slice]
        if {$passed + $count >= $target} {
            set x [expr {$x0 + ($x1 - $x0) * ($target - $passed) / max($count, 1)}]
            break
        }
        incr passed $count
    }
    set bit [expr {$scan_first_port + $chain}]
    edge_pin "scan_in\[$bit\]" [expr {$x - $scan_step / 2}] $south_edge
    edge_pin "scan_out\[$bit\]" [expr {$x + $scan_step / 2}] $south_edge
    puts [format "floorplan: top chain %d ports at x %.1f um" $chain $x]
}
edge_pin scan_en [expr {($spine_x + $east_column_x) / 2}] $south_edge
