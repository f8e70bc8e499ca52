set top akola_hsp

# bank abstract
if {[info exists ::env(BANK_VIEWS)]} {
    set bank_views $::env(BANK_VIEWS)
} else {
    set bank_views build/flow/hsp_bank
}
set bank_lef $bank_views/hsp_bank.lef

# synthesis
set clock_period_ps 889
set macro_cells {fakeregfile_128x64}
set extra_lefs [list $bank_lef]
set extra_libs [list $bank_views/hsp_bank_SS.lib]
set synth_blackboxes {hsp_bank}

# The bank's SRAM wrappers are in the file list too. Their kit macros are read as views only, so
# that the wrappers parse, and never appear in the top's netlist.
set synth_libs {}
foreach cell {fakeram_256x128 fakeram7_64x256} {
    lappend synth_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$cell.lib
}

# the units stay apart so that the floorplan can hold each to its slice by name
set keep_hierarchy {hsp_west_port* hsp_read_tracker* hsp_config* hsp_release_scheduler* hsp_line_out* hsp_crossbar*}

# constraints
set sdc_file constraints/akola_hsp_func.sdc

# scan_en stays free in the flow so that shift paths get hold repair
set flow_free_ports {scan_en}

# floorplan
set die_aspect 1.6
set edge_margin_um 4.0
# The spine is 60 um wide and the strips about 74 um (the strips' width here is the least that the
# floorplan accepts). With a 40 um spine, global routing left 531 overflowed edges, most in the
# spine's middle where the bank channel meets it (run T29); at 60 um it left 77 (run T30), at a
# cost of 31 ps of setup after the global-route round on the paths that cross the spine. The top's
# detailed route needs the tracks more than those picoseconds: T24 left 13,176 router markers
# after two passes with 227 overflowed edges, most of them in the spine's middle.
set strip_width_um 74.0
set spine_width_um 60.0
# a probe may set other widths (SPINE_WIDTH_UM, STRIP_WIDTH_UM)
if {[info exists ::env(SPINE_WIDTH_UM)]} { set spine_width_um $::env(SPINE_WIDTH_UM) }
if {[info exists ::env(STRIP_WIDTH_UM)]} { set strip_width_um $::env(STRIP_WIDTH_UM) }
set bank_channel_um 12.0
set macro_halo_um 2.0
# rows may be kept this far beyond the halo from each register file's pin edge (floorplan.tcl);
# 0 keeps them to the halo. At 6 um (run T31) the router's passes left 52,730, 20,530, 18,185,
# 8,583 and 7,191 markers, against T30's 46,908 to 3,268 without the cut: the release scheduler's
# cells packed against the cut's east edge, and 6,501 of the markers stood in front of the slot
# table, at x = 466 to 472 um and over the register file itself.
set regfile_pin_room_um 0.0
set tap_distance_um 25
set min_routing_layer M2
set max_routing_layer M7

# power grid and bumps
set bump_pitch_um 50.0
set bump_pad_um 16.0
set strap_pair_pitch_um 10.0

# scan
# the top's own chains are scan_in[19:16] and scan_out[19:16]; the lower bits belong to the banks
set scan_chains 4
set scan_first_port 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# placement
# Every long net of the top crosses a bank column, where only M6 and M7 are free, or runs along the
# spine or a strip on M7. Estimated on the platform's mean of M2 and M3 (32 ohm/um against 12) they
# took 34,850 repair buffers in 7,643 nets (T18), which could stand only at the columns' edges and
# packed the east strip's west half to 78%.
set signal_wire_layers {M6 M7}
# The strips' own logic fills about a fifth of them. At 0.40 the east strip's logic packed into the
# half next to the bank column, where global routing then overflowed (T18).
set place_density 0.30
set max_fanout 24
set setup_margin_ps 10

# the bank columns have no rows, and a repair buffer on a wire across one needs up to half a bank
# width to reach the spine or a strip; with the rows cut 8 um in front of the register files' pins
# (T31) one buffer over the column found no row within 90 um, and T31 was placed at 100 um
set detailed_place_displacement_um {90 20}
set hold_margin_ps 6

# global route
# The top's long nets are estimated on M6 and M7 until global routing, which then routed parts of
# them lower: on global-route parasitics the setup TNS grew from -6.4 to -113 ns (T22), and the
# worst path ran through one wire buffer of 456 ps across the east bank column (T23). The router
# therefore gives the tenth of the nets with the least slack the upper layers first.
set global_route_critical_nets_percent 10
# One round of repair on global-route parasitics. Design repair on the whole top ran past 30
# minutes (T21) and stays in the tree stage. Setup repair is given -max_iterations 400, since
# T20's first round ran past three hours; it still ran 3,000 iterations in T24 and 2,900 in T25,
# in 18 and about 20 minutes, and took T24's setup TNS from -144.4 to -25.5 ns. Hold repair on
# global-route parasitics (953 endpoints, -58.0 ps, most of them scan inputs) ran 38 minutes
# without leaving its first iteration in T24 and was stopped. From run T27 on, hold is mended
# at its endpoints by delay buffers after the repair round (flow/scripts/hold_fix.tcl).
set global_route_repair_rounds 1
set global_route_design_repair 0
set global_route_setup_repair_args {-max_iterations 400}
set global_route_hold_repair endpoints

# design repair after the tree
# The tree stage copies each wide clock gate and hangs every copy's scan enable on the original's
# net, after the placement stage's design repair, and no later stage of the top repaired design:
# T30b's sign-off found 1,549 pins over the slew limit at SS, the worst the split gates' SE pins
# (47 pins over 297 um on one BUFx2, 1.171 ns).
set cts_design_repair 1

# clock tree
# The tree builder gives the 183 clock gates a tree of their own. Left to its own clustering it
# grouped them four at a time over up to 309 um, and every register was then delayed to match
# (1.1 ns of insertion in run T12).
set cts_gate_clustering {10 50}
set cts_buffer_distance_um 100

# registers on the banks' port paths are balanced to the top's mean register arrival after the
# tree, within this window (flow/akola_hsp/port_clocks.tcl)
set port_clock_window_ps 15

# detailed route
# The bank's first router pass took 59 minutes of processor time on a sixteenth of the top's cell
# area (B27). The top's first pass took 50 minutes on 12 threads and left 61,551 markers, and its
# second went at the same pace (T22); at 14 threads T24's two passes took 45 and 40 minutes
# (42,901 and 13,176 markers). The top's route is bounded to five passes, so that its database,
# GDS and sign-off run fit in one working session; the markers left are listed as they stand.
set route_passes 4

# threshold ECO (flow/scripts/vt_eco.tcl)
# The latest slice's tree is made faster by threshold until it is within this window of the
# others (flow/scripts/clock_vt_balance.tcl): in T30 the east slice came out 153 ps after the
# others on the routed tree, against 42 to 62 ps on the tree stage's estimate.
set vt_eco_clock_balance_window_ps 15

# ECO round on the routed database (flow/scripts/eco.tcl), not in the top's flow: it is run on its
# own (make eco-akola_hsp). The slices are balanced there by delay cells on the extracted tree
# (flow/scripts/slice_balance.tcl), and setup repair gets the global-route stage's bound.
set eco_slice_balance_window_ps 15
set eco_setup_repair_args {-max_iterations 400}
# Two trials on T30's routed layout, with the extraction still in the stage's own session, left
# the router's first pass at 595,802 markers after a tenth of the die with the round's repair
# (11,288 nets to route) and at 706,182 without it (378 nets). With the extraction in a session
# of its own (flow/scripts/extract.tcl), the trial without repair stood at 134 markers after a
# tenth of the die.
# The round runs after the threshold ECO (ECO_SOURCE_LEVEL in flow/flow.mk), for the hold misses
# at the east slice's ports and the slew of the split clock gates' scan-enable pins, which no
# stage after routing mended. Setup is left to the threshold ECO that came before it: on T30's
# route the round's setup repair resized 2,322 cells, each of which costs its nets their wires
# (11,288 nets to route in all, against about 4,000 for design and hold repair alone), for a
# gain that the threshold ECO had already made by swaps alone (-210.5 ps against -192.4 ps).
set eco_setup_repair 0

# slot table
# On T30b 305 of the 761 cells in front of the slot table's pins were repeaters, 171 of them on
# the crossbar's nets, which enter the east strip through the channel between the east banks
# right where the file stood, at the die's centre line (scripts/regfile_front.tcl). The file now
# stands 42 um below the centre line, out of the channel's mouth, and global placement may fill
# only half of the 15 um in front of its pins (flow/akola_hsp/floorplan.tcl, global_place.tcl).
# Probe T33: after the router's second pass 380 markers in front of the file against T30's 4,293,
# and 10,705 in all against 14,451.
set slot_table_offset_um -42.0
set slot_table_front_window {15.0 50}
