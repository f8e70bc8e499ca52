Runs
====

One row for each implementation run that reached a stage worth recording. Timing is at SS with the functional constraints, after the stage's own repair, from the tool's report at the end of the stage. Placement and clock-tree figures use estimated parasitics (placement) or global-route estimates, not extracted ones, and the SRAM views are typical-only, so every timing figure here is an estimate until sign-off extraction. Commits name the state of the scripts and RTL that made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps, corner)
     - Overflow
     - DRC
     - Area (um2) or utilization
     - Record
   * - B1
     - hsp_bank
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`bank_placement_depth`
   * - B2
     - hsp_bank
     - placement
     - -179.9
     - -362.9
     - n/a
     - n/a
     - n/a
     - util 0.632
     - :doc:`bank_placement_depth`
   * - B3
     - hsp_bank
     - placement
     - -165.9
     - -606.5
     - n/a
     - n/a
     - n/a
     - util 0.649
     - :doc:`bank_placement_depth`
   * - B4
     - hsp_bank
     - placement
     - -103.9
     - -152.4
     - n/a
     - n/a
     - n/a
     - util 0.638
     - :doc:`bank_placement_depth`
   * - B5
     - hsp_bank
     - placement
     - -24.6
     - -2.37
     - +36.7 (SS, ideal)
     - n/a
     - n/a
     - util 0.634
     - :doc:`bank_placement_depth`
   * - B6
     - hsp_bank
     - placement, HOLD_DEPTH 8, SRAM row centred
     - -13.5
     - -0.087
     - +36.4 (SS, ideal)
     - n/a
     - n/a
     - util 0.63
     - :doc:`bank_hold_depth`
   * - B7
     - hsp_bank
     - global route (not converged)
     - n/a
     - n/a
     - n/a
     - 293,356
     - n/a
     - n/a
     - :doc:`bank_route_congestion`
   * - B8
     - hsp_bank
     - clock tree, SRAM row on the south edge
     - +2.9
     - 0
     - -13.6 (FF)
     - n/a
     - n/a
     - 13,538
     - :doc:`bank_route_congestion`
   * - B9
     - hsp_bank
     - global route (not converged)
     - n/a
     - n/a
     - n/a
     - 128,335
     - n/a
     - 13,538
     - :doc:`bank_route_congestion`
   * - B10
     - hsp_bank
     - clock tree, tag SRAM south-east, channel blockages
     - +7.96
     - 0
     - +1.52 (SS and FF)
     - 28,149 (probe)
     - not reached
     - 13,222
     - :doc:`bank_route_congestion`
   * - B11
     - hsp_bank
     - placement, routability-driven (CI flow)
     - -29.7
     - -2.32
     - +36.8 (SS, ideal)
     - n/a
     - n/a
     - util 0.60
     - :doc:`bank_route_congestion`
   * - B12
     - hsp_bank
     - placement, B10 floorplan rebuilt; global route probe
     - -21.2
     - -0.42
     - +36.6 (SS, ideal)
     - 21,065
     - n/a
     - util 0.60
     - :doc:`bank_route_floorplan`
   * - B13
     - hsp_bank
     - placement, tag SRAM north-east; probe
     - -28.6
     - -3.53
     - n/a
     - 58,622
     - n/a
     - util 0.60
     - :doc:`bank_route_floorplan`
   * - B14
     - hsp_bank
     - placement, as B13 at 1.1:1; probe
     - -19.3
     - -0.25
     - n/a
     - 65,413
     - n/a
     - util 0.60
     - :doc:`bank_route_floorplan`
   * - B15
     - hsp_bank
     - clock tree, core from the scan netlist
     - +3.08
     - 0
     - +2.39 (SS and FF)
     - 14,760 (probe)
     - n/a
     - util 0.57
     - :doc:`bank_route_floorplan`
   * - B16
     - hsp_bank
     - placement, B15 with the tag channel unblocked; probe
     - +8.0
     - 0
     - n/a
     - 40,586
     - n/a
     - util 0.58
     - :doc:`bank_route_floorplan`
   * - B17
     - hsp_bank
     - placement, mouth registers, line pins level with the band; probe
     - +9.1
     - 0
     - n/a
     - 3,709
     - n/a
     - util 0.575
     - :doc:`bank_route_floorplan`
   * - B18
     - hsp_bank
     - clock tree on B17's floorplan; global route of 50 iterations stopped (GRT-0116)
     - +7.39
     - 0
     - +2.96 (SS and FF)
     - 4,340
     - not reached
     - 13,249 (59%)
     - :doc:`bank_route_floorplan`
   * - B19
     - hsp_bank
     - route of B18 at ten iterations, stopped in hold repair
     - -673.33 (global route), -140.2 after setup repair
     - -85.7
     - -116.01 (FF, global route)
     - 5,106
     - not reached
     - n/a
     - :doc:`bank_route_floorplan`
   * - B20
     - hsp_bank
     - taller mouth blocks, M4 and M5 at 90%, scan grouped by clock net; global route with one repair round, stopped at the route gate
     - -45.09 (global route, after repair)
     - -1.06
     - -27.51 (SS, global route, after repair)
     - 186
     - not reached
     - n/a
     - :doc:`bank_route_floorplan`
   * - B21
     - hsp_bank
     - B20 with three repair rounds at global route, then detailed route, stopped in pass 14
     - +10.15 (global route)
     - 0
     - +1.43 (SS and FF, global route)
     - 186 (before repair)
     - 777 markers after pass 13
     - n/a
     - :doc:`bank_route_floorplan`
   * - B22
     - hsp_bank
     - B21's detailed route again, stopped after 12 passes; finish, GDS, views and the first full sign-off run
     - -63.46 (extracted, sign-off)
     - -12.08
     - -5.51 (FF, sign-off)
     - 186 (before repair)
     - 816 router markers; sign-off 829, DRC 61, LVS 87 shorts
     - 59.3% (sign-off)
     - :doc:`bank_route_floorplan`
   * - B23
     - hsp_bank
     - B22's flow with a 40% placement blockage over the congested corner during global placement; route, finish and extraction, no sign-off run
     - -57.88 (extracted, flow)
     - -6.31
     - -6.49 (FF, extracted, flow)
     - 47
     - 483 router markers
     - n/a
     - :doc:`bank_route_floorplan`
   * - B24
     - hsp_bank
     - B23's flow with scan links in band order (commit 99e4b31), hold chains on SRAM inputs moved beside their pins and clock leaves of 20 sinks within 40 um; global route stopped at its hold gate, detailed route run from its database; finish and views by the stage scripts of commit 876aaf5, full sign-off run of commit f96ad34
     - +10.07 (global route), -52.78 (extracted, sign-off)
     - 0.00 (global route), -7.99 (sign-off)
     - -13.05 (SS, global route), -5.81 (FF, sign-off)
     - 31
     - 85 router markers, 89 in sign-off, 2 DRC markers, 15 LVS shorts
     - n/a
     - :doc:`bank_route_floorplan`
   * - B25
     - hsp_bank
     - ECO stage on a copy of B23's routed database; stopped in its twelfth detailed-routing pass
     - -57.88 (extracted, before repair)
     - n/a
     - -6.49 (FF, extracted, before repair)
     - n/a
     - 2,629 router markers after pass 11
     - n/a
     - :doc:`bank_route_floorplan`
   * - B26
     - hsp_bank
     - B24's flow with port registers balanced by gate and leaf after the tree, repeaters on nets over 60 um, a 30 ps setup margin at global route, 20 router passes and the east mouth block shifted west (commit 2439887); detailed route ended in its eleventh pass with the processes that ran it, no routed database
     - +3.97 (tree), +29.48 (global route)
     - 0.00 (global route)
     - +6.04 (global route)
     - 179
     - 1,130 router markers after pass 10, 860 at the third SRAM's corner
     - util 0.60 (tree)
     - :doc:`bank_route_floorplan`
   * - B27
     - hsp_bank
     - B26's flow with the east mouth block back over its channel (commit 5e2a502), cores 12 to 14; detailed route ended by mistake in its fourth pass, routed again from global route on cores 8 to 11 (34 markers after 21 passes), finished; views written again with the unbloated abstract (commit 0988656); recorded sign-off run on commit f6874fd: SIGNOFF OPEN, 21 checks pass, -34.1 ps setup, 3 LVS shorts
     - -1.09 (tree), +1.47 (global route), -34.14 (sign-off)
     - 0.00 (global route)
     - +2.76 (global route), -10.97 (sign-off, SS)
     - 11
     - 34 router markers after pass 20 (B24: 85)
     - util 0.60 (tree)
     - :doc:`bank_route_floorplan`
   * - B28
     - hsp_bank
     - ECO stage rerouting changed nets only (commit cd7acc7, port balancing by gate alone) on a copy of B24's routed database; stopped in the first router pass
     - -52.78 (B24 extracted, before repair)
     - n/a
     - n/a
     - n/a
     - 1,930,536 router markers at 80 % of the first pass
     - n/a
     - :doc:`bank_route_floorplan`
   * - B29
     - hsp_bank
     - B27's flow with the read outputs at 540 ps, the tree left alone by repair, each SRAM clock pin on its own buffer and the port registers balanced to the mean of all registers (commits ecb2cb9 and 36941ce); stopped in the third repair round of global route, since rd_line[77] (register 107 um from its pin) could not meet the read budget
     - -2.52 (placement), +5.55 (tree), -144.04 (global route), -85.54 (after two repair rounds)
     - 0.00 (tree), -9.19 (after round 1), -0.74 (after round 2)
     - +4.93 (tree), -15.16 (after round 2)
     - 53
     - not routed
     - util 0.60 (tree)
     - :doc:`bank_route_floorplan`
   * - B30
     - hsp_bank
     - B29's netlist and floorplan with the 522 read output registers placed at the crossbar edge (commit 85e1dc8); stopped in the setup repair of its second global-route round, an hour without progress, once B31 showed the cause of its overflow
     - +1.56 (placement), -33.79 (tree), -170.06 (global route), +17.76 (after setup repair, round 1), -114.33 (after round 1)
     - -0.10 (tree), -19.00 (after round 1)
     - +2.94 (tree), -63.69 FF (global route), -46.67 FF (after round 1)
     - 478, most at the crossbar edge (x = 135 to 150 um)
     - not routed
     - util 0.60 (tree)
     - :doc:`bank_route_floorplan`
   * - B31
     - hsp_bank
     - B30 with the read output registers started 10 um in from the crossbar edge (probe variable on commit 1bb2a95, the flow's setting from 08c03fe); global route with three repair rounds, inside the route gate; detailed route run again from global route at twelve threads (62 markers after 20 passes); threshold ECO leaving clock cells alone, finish and views (commit 05bc63d; names without brackets and the dont_touch mark lifted at finishing since bdd5b17); the bank's recorded sign-off run on commit 05bc63d, SIGNOFF OPEN: setup, hold, clock slew, DRC, grid, power and parasitics pass; routing, LVS (10 shorts), IR (0.540 %), port skew at SS (54.3 ps) and slew (5 pins) miss
     - +5.34 (placement), -5.91 (tree), -124.52 (global route), +30.01 (after round 3), -36.43 (routed, flow's extraction), +11.29 (after the threshold ECO), +10.25 (sign-off; +1.50 with the ECO's two clock-gate swaps)
     - -0.01 (tree), 0.00 (after round 3), -0.19 (routed), 0.00 (sign-off)
     - +4.57 (tree), -9.16 (after round 3), +0.78 FF (routed and after the ECO), +0.78 (sign-off)
     - 36
     - 62 router markers after pass 20; sign-off: 62 rule markers, 10 LVS shorts, no open net
     - util 0.60 (tree)
     - :doc:`bank_route_floorplan`
   * - B32
     - hsp_bank
     - B31's threshold ECO through the ECO round (commits 25028b9 to f182ec8): clock buffers sized for slew, port registers balanced on the extraction, design, setup and hold repair, the five SRAM clock buffers moved beside a strap; four route attempts: two over kept wires stopped on ``DRT-1231`` (scan-enable pins of untouched cells), one on the incremental route's guides broke timing, the fourth routed every net again after a full global route (cores 0 to 11, twelve threads)
     - +5.23 (balanced tree, before repair), +10.30 (after repair), -316.33 (attempt 3, routed), -74.84 (attempt 4, routed, flow's extraction)
     - -2.10 (attempt 4)
     - +10.02 (after repair), -188.02 (attempt 3), -26.56 FF (attempt 4)
     - n/a
     - 57 (attempt 3) and 71 (attempt 4) router markers after pass 19
     - n/a
     - :doc:`bank_route_floorplan`
   * - B32v
     - hsp_bank
     - B32's fourth attempt through the threshold ECO (commit 0e714f5, 675 swaps), finish, views; sign-off on 0e714f5 (not recorded): SIGNOFF FAIL, 20 checks pass; port skew passes, hold, slew, DRC (two M4 bends), IR (0.628 % at the moved tag SRAM clock buffer), routing and LVS (13 shorts) miss
     - +12.04 (after the threshold ECO), +12.04 (sign-off)
     - 0.00
     - -26.56 FF (407 endpoints), -14.82 TT (sign-off)
     - n/a
     - 71 router markers; sign-off: 13 LVS shorts, two M4.AUX.3
     - n/a
     - :doc:`bank_route_floorplan`
   * - B33
     - hsp_bank
     - B31's placement through the tree stage of commit 4f69cda (each SRAM clock buffer within 0.5 um of a strap that feeds its row outside every halo), global route, detailed route (20 passes), threshold ECO (227 swaps), finish and views on 4f69cda, cores 0 to 13 at fourteen threads; sign-off (not the record): SIGNOFF FAIL, 20 checks pass; IR passes at 0.244 %; hold at FF (-7.7 ps, a scan link), DRC (two M4 bends), port skew (46.6 ps), slew (12 pins), routing (47) and LVS (9 shorts) miss
     - -5.94 (tree), +25.23 (global route, after round 3), -19.58 (routed, flow's extraction), +10.18 (after the threshold ECO and at sign-off)
     - 0.00 (after the threshold ECO)
     - +4.04 (tree), +5.48 (global route), -7.71 FF (routed and sign-off, 40 endpoints)
     - 51
     - 47 router markers after pass 20; sign-off: 9 LVS shorts, two M4.AUX.3
     - util 0.60 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B34
     - hsp_bank
     - B31's placement through the flow of commit 26ef611: delay cells in hold repair, 15 ps of hold margin at global route, the threshold ECO's slew rounds (cores 0 to 6, seven threads); sign-off (not the record): SIGNOFF FAIL, 23 checks pass; slack, DRC and IR (0.226 %) pass; port skew (58.8 ps at SS, 47.6 ps at TT), slew (5 pins), routing (106) and LVS (20 shorts) miss
     - -5.65 (tree), +14.85 (global route, after round 2), -24.42 (routed, flow's extraction), +10.33 (after the threshold ECO and at sign-off)
     - 0.00 (after the threshold ECO)
     - +4.32 (tree), +6.62 (global route), +8.87 FF (routed), +3.10 FF (after the threshold ECO and at sign-off)
     - 48
     - 106 router markers after pass 20; sign-off: 20 LVS shorts, no DRC marker
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B34k
     - hsp_bank
     - B34's global route with routing keep-outs on M2 and M4 over the data SRAMs' pin-side top corners (cores 0 to 6, seven threads); stopped in pass 11
     - n/a
     - n/a
     - n/a
     - 48
     - 579 router markers after pass 10 (B34: 312), 518 at the second channel's top corners
     - n/a
     - :doc:`bank_route_floorplan`
   * - B35
     - hsp_bank
     - B34's flow placed again with a second density window at 50 % over the band above the second data channel (cores 7 to 13, seven threads); stopped by the route gate
     - -29.64 (tree), -40.33 (global route, after round 3)
     - n/a
     - +5.75 (tree), -11.81 (global route)
     - 27
     - not routed
     - n/a
     - :doc:`bank_route_floorplan`
   * - B36
     - hsp_bank
     - B34's flow with the fill gate's port registers aimed 35 ps earlier by the tree stage (commit 691522f; fifteen router passes set in its checkout), B31's placement, cores 0 to 6 at seven threads; sign-off (not the record): SIGNOFF FAIL, 21 checks pass; slack and IR (0.224 %) pass; port skew at SS (46.5 ps, the fill registers now early), slew (11 pins), DRC (two M4.S.1), routing (117) and LVS (21 shorts) miss
     - +3.96 (global route, after round 2), -22.69 (routed, flow's extraction), +10.17 (after the threshold ECO and at sign-off)
     - 0.00 (after the threshold ECO)
     - +15.04 (global route), +11.66 FF (routed and at sign-off)
     - n/a
     - 118 router markers after pass 14; sign-off: 21 LVS shorts, two M4.S.1
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B34p
     - hsp_bank
     - B34's routed database through the threshold ECO with the port registers balanced by the threshold of their clock cells (commit d1e2730's scripts), finish, views, cores 0 to 6 at seven threads; sign-off (not the record): SIGNOFF FAIL, 23 checks pass; port skew passes at every corner (27.2 ps at SS); slack, DRC and IR (0.226 %) pass; slew (5 pins), routing (106) and LVS (20 shorts) miss as in B34
     - -24.42 (routed, flow's extraction), +10.33 (after the threshold ECO and at sign-off)
     - 0.00 (after the threshold ECO)
     - +3.10 FF (after the threshold ECO and at sign-off)
     - 48 (B34's)
     - 106 router markers (B34's wires); sign-off: 20 LVS shorts, no DRC marker
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B34r
     - hsp_bank
     - B34's routed database through the threshold ECO of commit b1ccbe0 (port balance, setup and slew rounds, five drivers sized in place, the router run again for twenty passes), finish, views, cores 0 to 6 at seven threads; sign-off (not the record): SIGNOFF FAIL, 22 checks pass; slack, port skew, IR and DRC pass; slew (1 pin), routing (80), LVS (7 shorts and 1 open net, a fault of that commit's ECO since mended) and parasitics (the open net) miss
     - +10.38 (after the threshold ECO and at sign-off)
     - 0.00
     - +3.10 FF (at sign-off)
     - 48 (B34's)
     - rerun: 107 markers after its first pass, 37 after pass 16, 80 after pass 19; sign-off: 7 LVS shorts, 1 open net, no DRC marker
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B37
     - hsp_bank
     - B34's tree-stage database through global route with half of M2's and M4's tracks taken off at the data SRAMs' top corners (route scripts of commit 5499871, the setting in its checkout), detailed route (20 passes), threshold ECO with a rerun of sixteen passes, finish and views of commit 0a5af3d, cores 7 to 13 at seven threads; sign-off (not the record): SIGNOFF FAIL, 22 checks pass; slack, port skew (33.9 ps) and IR (0.245 %) pass; routing (8), LVS (3 shorts), DRC (6 M4 bends at strap via stacks) and slew (5 pins at SS, 1 at TT and FF) miss
     - +1.87 (global route, after round 3), -30.62 (routed, flow's extraction), +13.02 (after the threshold ECO and at sign-off)
     - 0.00 (after the threshold ECO)
     - +4.13 (global route), +1.53 FF (after the threshold ECO and at sign-off)
     - 85 (before repair)
     - 44 router markers after pass 20, 8 after the ECO's rerun; sign-off: 3 LVS shorts, 6 M4.AUX.3
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B38
     - hsp_bank
     - B37's corner tracks over 2 um either side and 2 um high (commit d6a72c9), B34's tree-stage database, global route on one thread on core 14; stopped in global route, replaced by B39
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - :doc:`bank_route_floorplan`
   * - B39
     - hsp_bank
     - B34's tree-stage database with the via stacks thinned over the band above the second channel (pads left behind), B37's corner tracks (commit 5419f22's settings), global route on one thread, detailed route at seven threads on cores 7 to 13, threshold ECO without sizing or rerun (aab59aa), finish, views; sign-off: SIGNOFF FAIL, 21 checks pass; slack and port skew (42.4 ps) pass; grid (265 pads cut off on each net), IR (could not run), routing (10), LVS (4 shorts) and slew (12 pins) miss
     - +30.06 (global route, after round 3), -25.14 (routed, flow's extraction), +11.85 (after the threshold ECO and at sign-off)
     - 0.00 (after the threshold ECO)
     - +15.01 (global route), +4.67 FF (after the threshold ECO and at sign-off)
     - 87 (before repair)
     - 10 router markers after pass 20; sign-off: 4 LVS shorts
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B40
     - hsp_bank
     - B34's tree-stage database with the via stacks thinned as in B39, no corner tracks (commit 78b122e's settings), global and detailed route at seven threads on cores 0 to 6; the threshold ECO's rerun stopped on DRT-1231, so not finished
     - +1.26 (global route, after round 2), -43.53 (routed, flow's extraction)
     - n/a
     - +3.20 (global route)
     - 29 (before repair)
     - 24 router markers after pass 20 (23 at the second channel's corners)
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B37e
     - hsp_bank
     - B37's detailed route through the threshold ECO of commit e1ff146 (bus registers found, sizing by family, the rerun of sixteen passes), finish, views, cores 0 to 6 at seven threads; sign-off with --record, the bank's record: 21 checks pass; slack, port skew (33.9 ps) and IR (0.245 %) pass; routing (9), LVS (4 shorts), DRC (6 M4 bends at strap via stacks) and slew (1 pin) miss
     - -30.62 (routed, flow's extraction), +13.05 (after the threshold ECO), +13.06 (sign-off)
     - 0.00
     - +1.56 FF (after the threshold ECO), +1.53 FF (sign-off)
     - 85 (B37's, before repair)
     - rerun: 229 markers after its first pass, 9 after pass 16; sign-off: 4 LVS shorts, 6 M4.AUX.3
     - util 0.61 (B31's placement)
     - :doc:`bank_route_floorplan`
   * - B41
     - hsp_bank
     - the repaired bank RTL (commit 842b211) through the whole flow from synthesis (make abstract-hsp_bank), ten threads on cores 4 to 13; threshold ECO first with its rerun bounded to four passes (stopped on DRT-1231), then with VT_ECO_ROUTE_PASSES=0 (swaps only, commit 5782864), finish and views; sign-off with --record on 5782864, the bank's record: 22 checks pass; slack, port skew (36.1 ps) and IR (0.257 %) pass; clock slew at TT (159.1 ps), routing (133), LVS (22 shorts), DRC (20) and slew (2 pins at SS) miss; with those on the pending list, SIGNOFF OPEN on 7635e2a
     - +9.50 (placement), -18.23 (tree), -127.35 (global route), +2.89 (after round 3), -23.34 (routed, flow's extraction), +10.06 (after the threshold ECO), +10.06 (sign-off)
     - 0.00
     - +6.98 FF (after the threshold ECO and at sign-off)
     - 77 (before repair)
     - 128 router markers after pass 20; sign-off: 133 violations, 22 LVS shorts, 20 DRC markers
     - util 0.61 (sign-off)
     - :doc:`bank_route_floorplan`
   * - B42
     - hsp_bank
     - both tag port repairs (commit 323a38c) through B41's settings from synthesis, eight threads on cores 0 to 7; stopped at the route gate (hold -10.64 ps against -10 ps); a detailed route that a restarted make began on its database was stopped in its first pass
     - -35.24 (placement), -13.09 (tree), -122.49 (global route), -23.08 (after round 3)
     - -1.22 (after round 3)
     - -10.64 FF (after round 3)
     - 377 (before repair)
     - n/a
     - n/a
     - :doc:`bank_route_floorplan`
   * - B43p1
     - hsp_bank
     - probe: B42's RTL with the commit registers in the mouth blocks (commit caa24e3, ``commit_register_place mouth``), synthesis to global route at four threads on cores 0 to 3; misses the route gate
     - +7.11 (placement), -25.98 (tree), -189.40 (global route), -75.00 (after round 3)
     - -2.08 (after round 3)
     - +15.03 FF (after round 3)
     - 147 (before repair)
     - n/a
     - n/a
     - :doc:`bank_route_floorplan`
   * - B43p2
     - hsp_bank
     - probe: B42's RTL with the commit registers beside their read output registers at the crossbar edge (``commit_register_place edge``), synthesis to global route at four threads on cores 4 to 7; passes the route gate
     - -10.27 (placement), -27.87 (tree), -158.12 (global route), -1.66 (after round 3)
     - -0.002 (after round 3)
     - +15.00 FF (after round 3)
     - 273 (before repair)
     - n/a
     - n/a
     - :doc:`bank_route_floorplan`
   * - B43p4
     - hsp_bank
     - probe: B42's RTL with the registers held at B41's places (commit f2bd987, ``register_seed_file``), synthesis to global route at four threads on cores 10 to 13; passes the route gate
     - -13.79 (placement), -33.50 (tree), -120.85 (global route), -12.00 (after round 3)
     - -0.08 (after round 3)
     - +15.00 FF (after round 3)
     - 112 (before repair)
     - n/a
     - n/a
     - :doc:`bank_route_floorplan`
   * - B43
     - hsp_bank
     - B42's RTL with the registers held at B41's places and the via stacks thinned over x = 66 to 97 um, y = 86 to 145 um (settings of commit 7dc52f4), synthesis to global route at four threads on cores 0 to 3, detailed route, threshold ECO without sizing or rerun (``VT_ECO_ROUTE_PASSES=0``), finish and views at fourteen threads on cores 0 to 13; sign-off with --record: SIGNOFF FAIL, 20 checks pass; setup (+12.0 ps) and port skew (41.1 ps) pass; IR (0.777 %) and shift hold at FF (-2.9 ps) fail; routing (138), LVS (18 shorts), DRC (10), slew (6 pins) and clock slew at TT (179.0 ps) miss
     - -43.94 (placement), -26.74 (tree), -136.48 (global route), -3.04 (after round 3), -52.84 (routed, flow's extraction), +11.95 (after the threshold ECO), +11.96 (sign-off)
     - 0.00
     - +6.22 FF (after the threshold ECO); sign-off: func +4.9 FF, shift -2.9 FF
     - 132 (before repair)
     - 136 router markers after pass 20; sign-off: 138 violations, 18 LVS shorts, 10 DRC markers
     - util 0.61 (sign-off)
     - :doc:`bank_route_floorplan`
   * - B44
     - hsp_bank
     - B43's flow with the via thinning over x = 66 to 110 um, y = 92 to 145 um (commit d8c3dbb), from synthesis at twelve threads on cores 0 to 11; stopped with the session in its global route's repair rounds
     - -28.47 (placement), -97.39 (global route), +1.26 (after round 1's setup repair)
     - n/a
     - -62.28 (global route, before hold repair)
     - 98 (before repair)
     - n/a
     - n/a
     - :doc:`bank_route_floorplan`
   * - B45
     - hsp_bank
     - the RTL of commit 362f3a9 (the tag port's claims; scan inputs' shift hold in the flow's SDC; threshold ECO without rerun) through B44's settings, seven threads on cores 0 to 6, to views; not signed off, since its core, sized from its netlist, came out 96 nm narrower than the outline the top was built on
     - -9.06 (placement), -25.72 (tree), -108.37 (global route), +4.94 (after round 3), -31.39 (routed, flow's extraction), +10.01 (after the threshold ECO)
     - n/a
     - +36.19 (placement), -17.51 (global route), +15.07 (after round 3), +5.31 FF (after the threshold ECO)
     - 246 (before repair)
     - 173 router markers after 20 passes (60 at the strap pairs at x = 79.4 and 84.8 um, 31 at the last data SRAM)
     - 32,311 cells at synthesis; core 150.012 x 150.120 um
     - :doc:`bank_route_floorplan`
   * - B46
     - hsp_bank
     - B45 with the bank's core fixed at 150.120 x 150.120 um (commit afae5ec), thirteen threads on cores 0 to 12, to views; sign-off with --record from a checkout of d564792: SIGNOFF FAIL on B43's stale shift-hold row (met now), 20 checks pass; routing (105), LVS (12 shorts), DRC (4), IR on VSS (0.505 %), slew (3 pins) and clock slew at TT (162.1 ps) miss
     - -36.02 (placement), -9.97 (tree), -136.76 (global route), -24.75 (after round 3), -60.67 (routed, flow's extraction), +10.22 (after the threshold ECO), +10.2 (sign-off)
     - 0.00 (sign-off)
     - +36.22 (placement), +5.80 (tree), -50.65 (global route), +15.01 (after round 3), +5.12 FF (after the threshold ECO), +5.1 FF in both modes (sign-off)
     - 69 (before repair)
     - 101 router markers after 20 passes (74 around the strap pair at x = 84.8 um); sign-off: 12 LVS shorts, 4 DRC markers
     - 32,311 cells at synthesis; SLVT 8.2 % of 45,506 cells; port skew 21.0 ps
     - :doc:`bank_route_floorplan`
   * - B47
     - hsp_bank
     - B46's RTL and settings with routing obstructions on the M3 and M4 tracks that pass within the spacing of a supply via stack's pad (commit fd8befd), from synthesis in a fresh build folder, thirteen threads on cores 0 to 12, to views; sign-off with --record from the same commit: SIGNOFF FAIL, 20 checks pass; setup at SS (-0.7 ps), routing (217), LVS (33 shorts), DRC (21 on the windows drawn), slew (3 pins) and clock slew at TT (150.1 ps) miss; IR passes
     - -36.02 (placement), -9.97 (tree), -154.81 (global route), -31.06 (after round 3), -0.70 (after the threshold ECO), -0.7 (sign-off)
     - -0.0007 (sign-off)
     - +36.22 (placement), +5.80 (tree), -33.36 (global route), +15.01 (after round 3), +2.44 FF (after the threshold ECO), +2.4 FF in both modes (sign-off)
     - 148 (total, before repair)
     - 230 router markers after 20 passes (206 in the band x = 80 to 98 um, y = 105 to 140 um); sign-off: 33 LVS shorts, 21 DRC markers on the windows drawn; whole-die wire check 21 markers
     - 32,311 cells at synthesis; SLVT 8.8 % of 45,661 cells; port skew 26.9 ps; IR 0.437 % and 0.457 %
     - :doc:`bank_route_floorplan`
   * - B48p1
     - hsp_bank
     - probe: B47's floorplan placed with a target density of 0.58 (one thread, core 13); placement only
     - -21.19 (placement)
     - n/a
     - +36.22 (placement)
     - n/a
     - not routed
     - the window's north edge keeps 58 to 64 % of each 5 um square
     - :doc:`bank_route_floorplan`
   * - B48p2
     - hsp_bank
     - probe: B47's floorplan placed with a second window {78 115 100 145 55} over the band of the router's last markers (one thread, core 14); tree and global route at two threads on cores 13 and 14, stopped in its repair rounds at the session's end; not routed
     - -3.11 (placement), -26.30 (tree), -107.42 (global route, before repair)
     - n/a
     - +36.22 (placement), +5.83 (tree), -83.91 (global route, before repair)
     - 123 (total, before repair)
     - not routed
     - the band's 5 um squares 34 to 50 % at placement
     - :doc:`bank_route_floorplan`
   * - B48
     - hsp_bank
     - the flow of commit 6288bca (second placement window; the via-stack obstructions of 10fc16f laid before detailed route only), from synthesis in a fresh build folder, thirteen threads on cores 0 to 12; ended with the session after the router's tenth pass, build folder lost; no sign-off
     - -5.77 (placement), -19.24 (tree), -133.79 (global route), +19.41 (after round 3)
     - n/a
     - +36.22 (placement), +5.55 (tree), -47.59 (global route), -0.69 (after round 3)
     - 111 (total, before repair)
     - 2,977 router markers after 10 passes (B47: 1,429), 2,406 within 1 um of a strap pair's centre
     - not finished
     - :doc:`bank_route_floorplan`
   * - B49
     - hsp_bank
     - the flow of commit e88b910 (B48's, with the via-stack obstructions laid for global route too), from synthesis in a fresh build folder on a new machine, thirteen threads on cores 0 to 12; routed in detail in 3 h 58 min, to views; sign-off of routing, lvs, drc, slack, electrical, clocks and ir only: setup, hold, slew and IR met; routing (640), LVS (86 shorts), DRC (27 on the windows drawn) and clock slew at TT (116.1 ps) miss; whole-die wire check 66 markers
     - -5.77 (placement), -19.24 (tree), -118.07 (global route), +1.30 (after round 3), -52.44 (routed, flow's extraction), +11.62 (after the threshold ECO), +11.6 (sign-off)
     - n/a
     - +36.22 (placement), +5.55 (tree), -26.90 (global route), +4.47 (after round 3), +6.18 FF (after the threshold ECO), +6.2 FF in both modes (sign-off)
     - 164 (total, before repair)
     - 662 router markers after 21 passes (B47: 230), 275 in the square x = 100 to 110 um, y = 120 to 130 um between the two placement windows
     - 32,311 cells at synthesis
     - :doc:`bank_route_floorplan`
   * - T1
     - akola_hsp
     - placement, placeholder bank
     - -420
     - -2,533
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - T2
     - akola_hsp
     - placement, placeholder bank
     - -394
     - -446
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - T3
     - akola_hsp
     - placement, placeholder bank
     - -362
     - -511
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - T4
     - akola_hsp
     - placement, bank views
     - -344
     - -455
     - +22.7 (SS, ideal)
     - n/a
     - n/a
     - 103,231 (65%)
     - :doc:`top_placement`
   * - T5
     - akola_hsp
     - placement, pipelined RTL, bank views of B10
     - -259.6
     - -91.1
     - +23.1 (SS, ideal)
     - n/a
     - n/a
     - 104,873 (66%)
     - :doc:`top_placement`
   * - T6
     - akola_hsp
     - placement, T5 RTL, bank views from its clock tree (ABSTRACT_SOURCE=4_cts)
     - -264.1
     - -81.5
     - +23.0 (SS, ideal)
     - n/a
     - n/a
     - 104,838 (66%)
     - :doc:`top_placement`
   * - T7
     - akola_hsp
     - placement, scan ports by bank, reset per slice, shorter RTL paths
     - -52.2
     - -1.81
     - +23.1 (SS, ideal)
     - n/a
     - n/a
     - 105,157 (66%)
     - :doc:`top_placement`
   * - T8
     - akola_hsp
     - placement, veto per report, line stages in alternating polarity
     - -113.2
     - -6.49
     - +23.3 (SS, ideal)
     - n/a
     - n/a
     - 105,090 (66%)
     - :doc:`top_placement`
   * - T9
     - akola_hsp
     - placement, one-hot veto from the read tracker
     - -43.8
     - -1.16
     - +24.5 (SS, ideal)
     - n/a
     - n/a
     - 105,351 (66%)
     - :doc:`top_placement`
   * - T10
     - akola_hsp
     - global placement failed (fence check), bank views of 154.3 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - T11
     - akola_hsp
     - placement, bank views of 154.3 um (from B18's clock tree)
     - -97.95
     - -3.66
     - +23.2 (SS, ideal)
     - n/a
     - n/a
     - 110,431 (66%)
     - :doc:`top_placement`
   * - T12
     - akola_hsp
     - clock tree of T11, stopped in repair (DPL-0036)
     - -492.11 (before repair)
     - -279.4
     - -261.57 (before repair)
     - n/a
     - n/a
     - n/a
     - :doc:`top_placement`
   * - T13
     - akola_hsp
     - placement, fill spine registers at mid-height
     - -146.00
     - -2.66
     - +23.9 (SS, ideal)
     - n/a
     - n/a
     - 110,018 (66%)
     - :doc:`top_placement`
   * - T14
     - akola_hsp
     - clock tree of T13, finished; gates clustered, bank pins tapped
     - -207.20
     - -8.91
     - -64.59 (FF)
     - n/a
     - n/a
     - 111,094 (67%)
     - :doc:`top_placement`
   * - T15
     - akola_hsp
     - clock tree of T13, finished; T14 with the wide clock gates split
     - -186.97
     - -17.35
     - -8.42 (SS and FF)
     - n/a
     - n/a
     - 111,537 (67%)
     - :doc:`top_placement`
   * - T16
     - akola_hsp
     - clock tree of T13, finished; port reference timed as propagated, west port gate clocks delayed up to 400 ps; hold repair stopped early
     - -177.13
     - -16.95
     - -86.39 (SS and FF)
     - n/a
     - n/a
     - 111,322 (67%)
     - :doc:`top_placement`
   * - T17
     - akola_hsp
     - clock tree of T13, finished; T16 with the gate delays held to the hold slack of their registers' data pins
     - -175.12
     - -16.02
     - -16.67 (SS and FF)
     - n/a
     - n/a
     - 111,533 (67%)
     - :doc:`top_placement`
   * - T18
     - akola_hsp
     - T15's flow (commit 3aa2096) on the views of B21's clock tree: placement, tree, global route; stopped in the first repair round
     - -170.19 (tree), -503.44 (global route)
     - -14.45 (tree)
     - -4.79 (tree), -226.02 (global route)
     - 93,771
     - not reached
     - 111,420 (67%)
     - :doc:`top_placement`
   * - T19
     - akola_hsp
     - commit 3dafef7 (wire estimate on M6 and M7, density 0.30) on B22's views: placement; stopped in the tree once the scan fault was found
     - -50.71 (placement)
     - -0.47 (placement)
     - n/a
     - not reached
     - not reached
     - 108,977 (66%)
     - :doc:`top_placement`
   * - T20
     - akola_hsp
     - commit 7082d46 (T19 and the scan band-order fix) on B22's views: placement, tree, global route; stopped in the first repair round after 3 hours
     - -50.71 (placement), -186.71 (tree), -563.94 (global route)
     - -1.16 (placement), -28.51 (tree)
     - -26.57 (tree), -439.75 (global route)
     - 2,490
     - not reached
     - 108,852 (66%)
     - :doc:`top_placement`

   * - T21
     - akola_hsp
     - RTL of commit 0d853e0 on B24's views, slice roots in the tree (commit 4739933): placement, tree, global route without repair; detailed route stopped in pin access (DRT-0073 on the bank's edge pins)
     - -20.14 (placement), -426.21 (tree), -490.34 (global route)
     - -13.79 (tree), -388.62 (global route)
     - -84.21 (tree), -117.36 (global route)
     - 2,183
     - not reached
     - 108,408 (65%)
     - :doc:`top_placement`
   * - T22
     - akola_hsp
     - T21's netlist (RTL 0d853e0) on B27's views with the unbloated abstract, split gates in the gate-delay step (commit 5d9ee4d); banks moved onto the M4 tracks before routing (5759807); router's first pass only (8de0f64); finish (64a0af3); full sign-off run SIGNOFF FAIL: 19 checks pass; structure, routing, ir, drc, lvs, parasitics, slack, clocks and electrical fail, levels open, record cannot run (no recorded top run)
     - -4.87 (placement), -174.72 (tree), -285.65 (global route), -425.30 (finish and sign-off)
     - -6.35 (tree), -113.0 (global route), -159.2 (sign-off)
     - +23.71 (placement), -20.36 (tree), -45.97 (global route), -60.4 FF (sign-off)
     - 277
     - 61,551 router markers after pass 0; 2,713 LVS shorts, 2 opens
     - 108,269 (65%)
     - :doc:`top_placement`
   * - T23
     - akola_hsp
     - probe: T22's placement with the banks' port registers balanced to the top's mean arrival (commit da8f8e4), tree and global route
     - -101.44 (tree), -389.21 (global route)
     - -2.18 (tree), -132.9 (global route)
     - -20.36 (tree), -49.30 (global route)
     - 295
     - not routed
     - 108,288 (65%)
     - :doc:`top_placement`
   * - T24
     - akola_hsp
     - T22's netlist on B27's views; banks on the M4 and M5 tracks at the floorplan, the top's own port registers balanced, critical-net layers and a bounded setup repair at global route (commit 57015be); banks moved in x before routing so that pin access completes (c719954); two router passes; finish; sign-off routing (12,570 markers, 1,999 shorts, no open) and LVS (837 shorts, no open) only
     - +1.81 (placement), -132.39 (tree), -261.03 (global route), -266.14 (after repair), -337.77 (finish, flow's extraction)
     - -2.43 (tree), -144.4 (global route), -47.3 (after repair), -73.5 (finish)
     - +23.92 (placement), +2.82 (tree), -57.98 (global route), -66.27 SS and -48.22 FF (finish)
     - 227
     - 42,901 router markers after pass 0, 13,176 after pass 1
     - 108,180 (65%) after the tree
     - :doc:`top_placement`
   * - IR probe
     - akola_hsp
     - T22's layout with the core grid rebuilt at half the pitches (M5 2.7 um, M6 and M7 5.4 um); make check-ir's script (commit a78a3cc) with T22's power
     - n/a
     - n/a
     - n/a
     - n/a
     - flat drop 1.19 % VDD and 1.30 % VSS over the M9 straps, 2.05 % and 1.69 % at the bump points (T22's grid: 3.60 %, 3.58 %, 4.34 %, 4.14 %)
     - n/a
     - :doc:`top_placement`
   * - T25
     - akola_hsp
     - T24's flow with the denser core grid (commit a78a3cc): floorplan to global route with its repair round, whose last phase made setup worse (not understood)
     - +1.81 (placement), -132.39 (tree), -318.70 (global route), -363.68 (after repair)
     - -2.43 (tree), -141.6 (global route), -151.8 (after repair)
     - +2.82 (tree), -27.49 (global route), -14.07 (after repair)
     - 491
     - not routed
     - 108,180 (65%) after the tree
     - :doc:`top_placement`
   * - T27
     - akola_hsp
     - T22's netlist on B29's tree-stage views with the denser grid, the tree left alone by repair, register-file clock pins on their own buffers (commit 84cebb0); global route with one repair round and hold mended at its endpoints (commit 7db962c); detailed route stopped on DRT-0255 at three channel-edge pins of u_bank0 (tree-stage views have 24 nm pins)
     - +4.58 (placement), -75.16 (tree), -442.33 (global route), -218.26 (after repair and the hold fix)
     - -1.32 (tree), -173.7 (global route), -14.1 (after repair)
     - -43.65 (tree), -36.95 (global route), -35.19 (after the hold fix, 2,058 buffers)
     - 409
     - not routed
     - 108,152 (65%) after the tree
     - :doc:`top_placement`
   * - T28p
     - akola_hsp
     - probe: RTL of commit b0c4ef1 (the output register's gate opened early, ``out_load`` selecting at its 520 data inputs) on views from B31's global-route database, cores 12 to 14; stopped in global route
     - -26.12 (placement), -162.46 (tree)
     - -1.15 (placement), -76.06 (tree)
     - n/a
     - n/a
     - not routed
     - 42,541 cells at synthesis
     - :doc:`top_placement`
   * - T28q
     - akola_hsp
     - probe: RTL of commit 85a25c4 (two east output registers presented in turn) on the same views, cores 12 to 14; floorplan to global route
     - -37.18 (placement), -35.42 (tree), -203.01 (global route), -140.13 (after repair and the hold fix)
     - -0.45 (placement), -0.22 (tree), -144.5 (global route), -18.17 (after repair)
     - -138.86 (tree), -62.44 (after the hold fix, 197 endpoints held short)
     - 384
     - not routed
     - 43,054 cells at synthesis
     - :doc:`top_placement`
   * - T28
     - akola_hsp
     - RTL of commit 85a25c4 on B31's views from its first threshold ECO (commit 0398a48, 117 swaps at a margin of zero), cores 0 to 7 at eight threads; floorplan to global route, not routed, since T29 replaces its netlist
     - -24.28 (placement), -123.88 (tree), -362.98 (global route), -205.07 (after repair and the hold fix)
     - -1.01 (placement), -54.51 (tree), -324.3 (global route), -96.71 (after repair)
     - -112.04 (tree), -70.14 (after the hold fix, 179 endpoints held short)
     - 498
     - not routed
     - 43,054 cells at synthesis
     - :doc:`top_placement`
   * - T29
     - akola_hsp
     - RTL of commit f3457f5 (the output multiplexer in eight slices) on B31's views of commit bdd5b17 (before the ECO left clock gates alone), stage scripts of f3457f5, cores 0 to 7 at eight threads; floorplan to global route, not routed (531 overflowed edges, most in the spine's middle)
     - -27.56 (placement), -83.84 (tree), -243.42 (global route), -73.10 (after setup repair), -194.45 (after the round)
     - -3.59 (placement), -1.32 (tree), -158.05 (global route), -19.13 (after the round)
     - +23.92 (placement), -4.04 (tree), -25.50 (global route), -6.28 (after the hold fix, 4 endpoints held short)
     - 531
     - not routed
     - 44,657 cells at synthesis
     - :doc:`top_placement`
   * - T30
     - akola_hsp
     - T29's netlist with the spine 60 um wide and the strips 74 um (probe variables on commit 7b83087, the flow's widths since b2b7576), cores 0 to 7 at eight threads to global route; detailed route of that database on B31's final views with the cleaned abstract (d5fe476), the register files on the M4 tracks (576fd7b) and the abstract read again by master swap (dc0b321), five passes at twelve threads; threshold ECO (6,730 swaps); finish (608c424); sign-off on 7ab6eaf: lvs (63 shorts, 1 open), drc, parasitics, slack, electrical open, macros failed on the old abstract left in the database (fixed at finishing, 06aa784)
     - -44.80 (placement), -67.20 (tree), -294.78 (global route), -153.12 (after setup repair), -225.56 (after the round), -314.15 (routed, flow's extraction), -286.46 (after the threshold ECO; sign-off -286.46)
     - -4.14 (placement), -1.10 (tree), -194.14 (global route), -27.79 (after the round), -95.72 (routed), -12.80 (after the ECO), -11.1 (sign-off)
     - +24.55 (placement), -87.84 (tree), -58.29 (after the hold fix, 123 endpoints held short), -106.98 FF (routed, flow's extraction), -179.82 SS and -124.96 FF (sign-off, 2,195 endpoints at FF)
     - 77
     - 3,268 router markers after pass 4 (3,033 in front of the slot table's pins); sign-off: 63 LVS shorts, 1 open net
     - 44,657 cells at synthesis; SLVT 10.5 % of 71,541 cells after the ECO
     - :doc:`top_placement`
   * - T30b
     - akola_hsp
     - T30's detailed route (``5_route.odb``) through the threshold ECO of commit 23f1bd4 with the clock balance (five clock buffers faster: the east slice from 152.3 to 10.9 ps after the others), cores 12 to 14 at three threads, its second session and finish by 8f25e13; sign-off on 8f25e13 (a first try stopped on a full disk): SIGNOFF FAIL on the stale setup/func/TT row (now met), macros passes; lvs, drc, parasitics, ir, slack, electrical open
     - -318.42 (routed, after the clock balance, flow's extraction), -192.37 (after the threshold rounds), sign-off -192.37 (1,184 endpoints); met at TT
     - -106.08 (after the clock balance), -32.81 (final), -32.0 (sign-off)
     - -85.89 SS and -66.15 FF (after the clock balance), -86.72 (final), sign-off -102.78 SS, -102.06 TT, -100.32 FF (1,051 endpoints at FF)
     - 77 (T30's)
     - T30's wires: 3,268 router markers; sign-off: 63 LVS shorts, 1 open net
     - SLVT 10.1 % of 71,541 cells after the ECO (2,311 swaps in twelve rounds)
     - :doc:`top_placement`
   * - T31
     - akola_hsp
     - T30's netlist with the rows cut 8 um in front of each register file's pin edge (commit b41d335, legalization reach 100 um from c5da3d8), on B31's final views with the cleaned abstract, cores 0 to 9 at ten threads to global route, detailed route at twelve (five passes); not finished, since its route came out worse than T30's (row cut taken back after it)
     - -93.69 (placement), -44.44 (tree), -395.74 (global route), -134.71 (after setup repair), -182.50 (after the round and the hold fix)
     - -4.16 (placement), -0.82 (tree), -227.2 (global route), -27.19 (after the hold fix)
     - +24.55 (placement), -102.38 (tree), -45.97 (after the hold fix, 271 endpoints held short)
     - 44
     - 52,730, 20,530, 18,185, 8,583 and 7,191 router markers after passes 0 to 4 (6,501 in front of the slot table)
     - 44,657 cells at synthesis
     - :doc:`top_placement`
   * - T30c
     - akola_hsp
     - T30b's threshold ECO through the ECO round without setup repair (commit e7c20ed, cores 0 to 8, nine threads): 83 clock buffers sized, design repair (382 buffers, 995 resized), hold repair (1,110 buffers, stopped at -40.6 ps, ``RSZ-0064``), 4,619 nets to route over kept wires; stopped in the router's first pass (21,768 markers after 40 % of the die) once B32 showed that such a route does not converge
     - -192.37 (start, flow's extraction)
     - n/a
     - -86.72 (start), -40.6 (after hold repair, estimate)
     - 77 (T30's)
     - stopped in pass 0
     - n/a
     - :doc:`top_placement`
   * - T32
     - akola_hsp
     - probe: T30's netlist with routability-driven global placement and a 5 % stopping overflow (commits 3f0b25f, 080dcc7), design repair after the tree, the macro clock buffers beside a strap, on B31's views; floorplan to global route (cores 7 to 14, eight threads); not routed: the crowd in front of the slot table was T30's, and global-route hold worse
     - -41.67 (placement), -74.71 (tree), -191.15 (after setup repair), -236.37 (after the hold fix)
     - -1.60 (placement), -2.91 (tree), -79.94 (after the hold fix)
     - -94.60 (tree), -89.96 (after the hold fix, 340 endpoints held short)
     - 91
     - not routed
     - 44,657 cells at synthesis (T30's netlist)
     - :doc:`top_placement`
   * - T33
     - akola_hsp
     - probe: T30's netlist on B31's views with the slot table 42 um below the centre line and a 50 % placement window in front of its pins (commit 5b0cba1 and two settings, now the top's own); floorplan and placement on core 14, tree and global route on cores 7 to 13 at seven threads; detailed route stopped in its third pass
     - -55.33 (placement), -82.54 (tree), -219.99 (global route)
     - n/a
     - -9.24 (tree), -72.13 (global route)
     - 66
     - 42,611 and 10,705 markers after the first two passes (T30: 46,908 and 14,451); 380 in front of the slot table (T30: 4,293)
     - n/a
     - :doc:`top_placement`
   * - T34
     - akola_hsp
     - the top of commit 954c25a (both tag port repairs) on B41's routed bank views, synthesis to global route at seven threads on cores 8 to 14, in a build folder of its own; detailed route on B43's abstract (``REFRESH_BLOCK_VIEWS=1``, route script of 362f3a9), seven threads on cores 7 to 13, 2 h 8 min; threshold ECO on B46's views and finishing with B46's abstract read again (commit d564792, three threads on cores 10 to 12); not signed off
     - -33.11 (placement), +5.91 (tree), -287.05 (global route), -198.50 (after setup repair), -219.99 (routed, flow's extraction), -87.87 (after the threshold ECO), -103.77 (finish's report)
     - -54.67 (after the hold fix), -12.91 (finish's report)
     - -139.37 (tree), -84.86 (after the hold fix), -72.46 FF (after the threshold ECO), -7.60 SS and -41.68 FF (finish's report)
     - 48
     - 43,641, 11,630, 9,059, 1,241 and 531 router markers after passes 0 to 4 (378 in front of the slot table)
     - 5,380 threshold swaps
     - :doc:`top_placement`
