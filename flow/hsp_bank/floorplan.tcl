set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

proc snap_down {value step} {
    return [expr {round(floor($value / $step + 1e-9)) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# core size from the cells as they are placed and the macros
# every flop is counted as the scan flop that replaces it after this script, since the swap adds
# about 5% of cell area and the starting utilization is that of the scan netlist
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx* [$master getName]]} { set master $scan_master }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[info exists core_size_um]} {
    # a fixed outline (settings.tcl), held to the planned starting utilization
    lassign $core_size_um core_width core_height
    set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    puts [format "floorplan: fixed core, utilization %.3f (planned %.2f)" $utilization $core_utilization]
    if {$utilization > $core_utilization + $core_utilization_slack} {
        error [format "floorplan: the cells fill %.3f of the fixed core, more than %.2f + %.2f" $utilization $core_utilization $core_utilization_slack]
    }
} else {
    set core_side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
    set core_width [snap $core_side $site_width]
    set core_height [snap $core_side $row_height]
}
set core_x $core_margin_um
set core_y $core_margin_um
set die_width [snap [expr {$core_width + 2 * $core_margin_um}] 0.048]
set die_height [snap [expr {$core_height + 2 * $core_margin_um}] 0.048]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# data SRAMs
# fakeram pins lie on its west side in R0, so the four stand in a row from the west edge as two
# mirrored pairs, each pair facing one channel that holds its registers and hold buffers
# the row stands on the south edge of the core, because no horizontal layer crosses a fakeram:
# centred, it split the logic in two and global routing overflowed around and over it
# each channel is then entered from its north end only, and is wide enough for the 540 nets
# of its two SRAMs to pass there on M3 and M5
set data_srams [instances_of fakeram_256x128]
if {[llength $data_srams] != 4} { error "floorplan: expected 4 fakeram_256x128, found [llength $data_srams]" }
set data_width 16.72
set data_height 84.0
set channel_width 15.48
set data_y $core_y
set x $core_x
foreach inst $data_srams orientation {MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orientation
    set x [expr {$x + $data_width}]
    if {$orientation eq "MY"} { set x [expr {$x + $channel_width}] }
}
set data_east $x

# tag SRAM
# it stands in the south-east corner, east of the data SRAM row and flush with the east edge of the
# core, with its pins facing west into a channel of its own. In the north-east corner it left only
# a 15.6 um gap between itself and the data SRAM row, through which every net from the crossbar
# edge to the data SRAM channels had to pass, and global routing overflowed there.
set tag_srams [instances_of fakeram7_64x256]
if {[llength $tag_srams] != 1} { error "floorplan: expected 1 fakeram7_64x256, found [llength $tag_srams]" }
set tag_width 33.25
set tag_height 46.8
set tag_x [snap_down [expr {$core_x + $core_width - $tag_width}] 0.048]
if {$tag_x - $data_east < 4 * $macro_halo_um} { error "floorplan: tag SRAM channel of [expr {$tag_x - $data_east}] um" }
place_macro -macro_name [[lindex $tag_srams 0] getName] -location [list $tag_x $core_y] -orientation R0

# SRAM channels
# global placement keeps out of the three channels, because it filled them with unrelated logic and
# the channel mouths then overflowed. Each mouth is the only way out for the 520 nets of its SRAMs.
# The blockages are soft, so that legalization can still put hold buffers beside the SRAM pins.
set channels [list \
    [list [expr {$core_x + $data_width}] [expr {$core_x + $data_width + $channel_width}] [expr {$core_y + $data_height}]] \
    [list [expr {$core_x + 3 * $data_width + $channel_width}] [expr {$core_x + 3 * $data_width + 2 * $channel_width}] [expr {$core_y + $data_height}]] \
    [list $data_east $tag_x [expr {$core_y + $tag_height}]]]
if {!$block_tag_channel} { set channels [lrange $channels 0 1] }
foreach channel $channels {
    lassign $channel west east north
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$west + $macro_halo_um}]] [ord::microns_to_dbu $core_y] \
        [ord::microns_to_dbu [expr {$east - $macro_halo_um}]] [ord::microns_to_dbu $north]]
    $blockage setSoft
}

# crossbar pins on the east edge, north of the tag SRAM
# The line buses stand level with the band above the data SRAM row, through which they reach the
# data channels, with the bits of all four columns interleaved. The tag pipeline's channels stand
# below them, beside the corner between the tag SRAM and the back of the last data SRAM. That corner
# opens only to the north, and line bits there pulled their registers into it, whose wires then
# crossed the SRAM row where no horizontal layer passes.
set pin_layer M4
set line_order {}
for {set bit 127} {$bit >= 0} {incr bit -1} {
    for {set column 0} {$column < 4} {incr column} {
        lappend line_order "fill_line\[[expr {128 * $column + $bit}]\]" "rd_line\[[expr {128 * $column + $bit}]\]"
    }
}
set control_order {}
foreach group {
    {fill_valid fill_set fill_way fill_poison}
    {rd_valid rd_cancel rd_poison rd_slot}
    {rel_valid rel_set rel_way rel_slot}
    {ready_valid ready_slot ready_set ready_way}
    {arrive_valid arrive_set arrive_way}
    {rsp_valid rsp_opcode rsp_uqid rsp_credit}
    {snp_valid snp_inval snp_tag snp_set snp_uqid snp_credit}
    {fetch_valid fetch_tag fetch_set fetch_way fetch_credit}
    {retry_valid retry_slot}
    {look_valid look_fetch look_tag look_set look_slot look_credit}
} {
    foreach name $group {
        set bits [lsort -dictionary [lmap term [$block getBTerms] {
            set term_name [$term getName]
            if {$term_name ne $name && ![string match "$name\\\[*\\\]" $term_name]} continue
            set term_name
        }]]
        if {![llength $bits]} { error "floorplan: no port $name" }
        lappend control_order {*}[lreverse $bits]
    }
}

# each group is spread evenly over the M4 tracks of its stretch of the edge, from the north
set track_pitch 0.048
set track_offset 0.012
set band_y [expr {$data_y + $data_height}]
proc place_pin_stretch {names bottom_um top_um} {
    set first_track [expr {int(ceil(($bottom_um - $::track_offset) / $::track_pitch))}]
    set last_track [expr {int(floor(($top_um - $::track_offset) / $::track_pitch))}]
    set tracks [expr {$last_track - $first_track + 1}]
    set pins [llength $names]
    if {$pins > $tracks} { error "floorplan: $pins crossbar pins on $tracks tracks" }
    puts [format "floorplan: %d crossbar pins on %d M4 tracks (%.1f to %.1f um)" $pins $tracks $bottom_um $top_um]
    set index 0
    foreach name $names {
        set track [expr {$last_track - ($index * ($tracks - 1)) / max($pins - 1, 1)}]
        set pin_y [expr {$::track_offset + $track * $::track_pitch}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $::die_width $pin_y] -pin_size {0.024 0.024} -force_to_die_boundary
        incr index
    }
}
place_pin_stretch $line_order [expr {$band_y + $macro_halo_um}] [expr {$core_y + $core_height}]
place_pin_stretch $control_order [expr {$core_y + $tag_height + $macro_halo_um}] [expr {$band_y - $macro_halo_um}]

# control pins on the south edge
# each scan chain is stitched within one quarter of the core, west to east, so its ports sit under it
set quarter [expr {$core_width / 4}]
for {set chain 0} {$chain < 4} {incr chain} {
    set x [expr {[snap [expr {$core_x + ($chain + 0.5) * $quarter}] 0.048] + 0.012}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.96}] 0] -pin_size {0.024 0.024} -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.96}] 0] -pin_size {0.024 0.024} -force_to_die_boundary
}
set x [expr {[snap [expr {$core_x + $core_width / 2}] 0.048] + 0.012}]
foreach name {clk rst_n scan_en} offset {0 1.92 3.84} {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x + $offset}] 0] -pin_size {0.024 0.024} -force_to_die_boundary
}
