set top hsp_bank

# synthesis
set clock_period_ps 889
set macro_cells {fakeram_256x128 fakeram7_64x256}
set extra_lefs {}
set extra_libs {}

# constraints
set sdc_file constraints/hsp_bank_func.sdc

# scan_en stays free in the flow so that shift paths get hold repair
set flow_free_ports {scan_en}

# floorplan
set core_utilization 0.54
# The bank's outline is fixed, since the top's floorplan places the banks and their pins: a core
# sized from each synthesis moved with the netlist (B45's 1.5 um2 less cell area gave a core
# 0.108 um narrower, a die 154.368 um wide against the 154.464 um that the top was built on). The
# core is that of B41 to B44, sized at 0.54 from B41's netlist; the floorplan reports the
# utilization that the cells give it and stops if that passes core_utilization by more than
# core_utilization_slack.
set core_size_um {150.120 150.120}
set core_utilization_slack 0.02
set block_tag_channel 1
set core_margin_um 2.16
set macro_halo_um 2.0
set tap_distance_um 25
set min_routing_layer M2
set max_routing_layer M5

# scan
set scan_chains 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# placement
set place_density 0.62
# B22's router left most of its markers in the window above the last data SRAM and the tag
# channel's mouth, so the placer may fill it to 40 % only (flow/hsp_bank/global_place.tcl).
# The second window, at 55 %, covers the band x = 78 to 100 um, y = 115 to 145 um along the first
# one's north-west corner, where the cells that the first window keeps out piled up: B47's
# placement packed 56 to 70 % of each 5 um square there against 54 % overall, and its router left
# 206 of its 230 last markers in that band. With both windows the band's squares carry 34 to 50 %
# and the placement report gives -3.11 ps against -36.02 ps (probe B48p2).
set place_density_windows {{85 80 115 120 40} {78 115 100 145 55}}
# Registers held at the places of B41's placement (flow/hsp_bank/registers.places, written by
# flow/scripts/register_places.tcl): three placements of the bank with both tag port repairs
# overflowed global routing on 147 to 377 edges (B41: 77) and missed the route gate or nearly, with
# the release_read_way registers 40 um from their first loads; held at B41's places, the same
# netlist overflowed 112 edges and passed the gate (-12.0 ps, +15.0 ps; probe B43p4)
set register_seed_file flow/hsp_bank/registers.places
# Global route and its repair rounds see the route stage's via-stack obstructions
# (flow/scripts/pdn_guard.tcl, laid by flow/hsp_bank/pre_route.tcl). They take two to three M4
# tracks at each rail crossing of a strap and about four M3 tracks at each pad; laid only for the
# detailed router, after global route (run B48), its markers after pass 9 were 2,977 against
# B47's 1,429, and 2,406 of them stood within 1 um of a strap pair's centre (B47: 827).
set global_route_pdn_guard 1
# The core grid's via stacks are thinned over the band above the second data channel
# (flow/scripts/pdn_thin.tcl, on every other rail), where B41 left 60 of its 128 markers (y up to
# 140 um) and B34 and B37 most of theirs. On B34's placement the thinning took the router to 24
# markers (B40) and, with the corner tracks, to 10 (B39), against 106 and 44 without it. Over
# x = 66 to 97 um, y = 86 to 145 um (B43) it left 71 of the router's last 136 markers at the two
# strap pairs just east of it (x = 100.9 and 106.3 um, y = 130 to 140 um), and sign-off's IR drop
# missed at its south edge (0.777 % at x = 79.2 um, y = 87.8 um, where the rows between the SRAM
# halos are fed only by the straps), so the region reaches x = 110 um and starts at y = 92 um.
set pdn_via_thinning {{66 92 110 145}}
set mouth_spacing_sites 4
set mouth_overhang_um 8.0
# the read output registers stand from this far in from the crossbar edge (global_place.tcl)
set read_register_edge_gap_um 10.0
set max_fanout 24
set setup_margin_ps 10
set hold_margin_ps 6
# hold repair strings the kit's delay cells (setup.tcl, repair_hold)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# clock tree
# Leaves of 30 sinks over 50 um reached 108 ps of clock slew at TT in the mouth blocks (run B23),
# against the specification's 60 ps, so the bank's leaves are smaller.
set cts_sink_clustering {20 40}
# port registers balanced to within 15 ps of their mean arrival, by gate and by leaf (port_clocks.tcl)
set port_clock_window_ps 15
# No gate is aimed off the target (port_clock_gate_offsets_ps). Once routed, the fill gate's 26
# leaves came 12 to 45 ps after the port registers' mean in B33 and 28 to 51 ps in B34; aimed
# 35 ps earlier by the tree stage (B36), they came 7 to 37 ps before it (27 ps on average), so
# the shift after routing is not a constant of the gate, and port skew at SS still missed
# (46.5 ps; B33 46.6 ps, B34 58.8 ps).
# The port nets of the fill registers run 85 to 135 um from the east edge to the mouth blocks, and
# after detailed routing 222 of their pins were over the 320 ps slew limit (run B24), so every net
# gets a repeater each 60 um.
set max_wire_length_um 60

# routing
# B24 lost 63 ps of setup between global route (+10.1 ps after repair) and extraction (-52.8 ps),
# so setup is repaired at global route with a 30 ps margin
set global_route_setup_margin_ps 30
# B33 met hold at global route with 6 ps of margin and missed it at sign-off by 7.7 ps at FF, on
# scan links in the release registers (release_commit_line[384] to [388]), so hold is repaired
# there with 15 ps
set global_route_hold_margin_ps 15
# Every run's last markers stand at the second data channel's top corners (B33: 35 of its last
# 47 within half a um of them, B34 alike): end-of-line and cut spacing between wires that hug
# the SRAM's top edge and wires that turn down to its top pins (ce_in, we_in and clk, within
# 0.9 um of the corner). Routing keep-outs there crowded the corners instead (B34k), since the
# router lost tracks that it needed for the pins, so global route alone plans with half of M2's
# and M4's tracks in 4 um either side of each pin edge and 3 um above the SRAM's top
# (flow/scripts/global_route_settings.tcl).
# In B37 no marker stood at the corners after the tenth pass (B34: 134) and the router ended at
# 44 markers (B34: 106), most of the rest at the strap pairs' via stacks in the band above.
set global_route_corner_adjustment {{M2 M4} 0.5 4.0 3.0}
# B24's router was still taking markers off when it stopped (163, 91 and 85 after passes 10 to 12),
# at one to two minutes a pass
set route_passes 20
# the threshold ECO moves the drivers of nets whose pins are over this slew at SS to a faster
# flavour (flow/scripts/vt_eco.tcl), 10 % under the kit's 320 ps limit
set vt_eco_slew_target_ps 288
# Port registers that the routed tree clocks late are made earlier by the threshold of the clock
# cells above them (flow/scripts/port_vt_balance.tcl), to within this of the mean clock arrival
# of all registers at SS: in B34 the fill gate's 26 leaves came 39 to 60 ps after that mean on
# the flow's extraction, and sign-off read 58.8 ps against its 44.45 ps. The window is under half
# of sign-off's, which also reads the typical and fast corners. On B34's routed database (run
# B34p) five clock cells moved (the leaf above the fill gate twice, the fill tree's second
# branch, one delay buffer and one fill leaf), and sign-off read 27.2 ps at SS, 21.1 ps at TT and
# 25.4 ps at FF, with setup and hold as before.
set vt_eco_port_balance_window_ps 20
# Drivers whose nets stay over the slew target after the flavour rounds are sized up where a
# larger cell fits in free sites (flow/scripts/slew_size.tcl): B34's five slew misses were nets
# that the router had taken round the band above the second data channel, four of them driven by
# an INVx1 already at SLVT.
set vt_eco_slew_sizing 1
# The router runs again on the routed database after the ECO's changes (flow/scripts/vt_eco_apply.tcl).
# On B34p's routed database, with four drivers sized, a first run of five passes took the markers
# from 106 to 60, and a second one of twelve to 40, all of the 40 at the second data channel's top
# corners; the detailed route's own passes 17 to 20 had held at 116 to 106. The router's pass 17
# rips up more than the others: in B34r's rerun of twenty passes it took the markers from 37 to
# 111, and the last passes left 80, so the rerun stopped after sixteen. On B41's routed database
# the rerun's first pass took the markers from 128 to 731, and sixteen passes ended at 370, so the
# bank takes the ECO without a rerun (run B43 on): flavour swaps only, nothing sized, no wire
# changed.
set vt_eco_route_passes 0

# ECO round (flow/scripts/eco.tcl), run on its own after the threshold ECO (ECO_SOURCE_LEVEL in
# flow/flow.mk) and not part of the bank's flow: the SRAM clock buffers move beside a strap, the
# port registers are balanced on the extracted tree, and slew and hold are repaired; then every
# net is routed again after a full global route, since the router's passes over kept wires
# stopped on pins without access points and converged slowly (run B32). Routed again, the layout
# lost the round's timing repair (B32: -74.8 ps setup, -26.6 ps hold at FF), so finishing still
# reads the threshold ECO of the detailed route.
set eco_full_reroute 1
