Bank floorplan for routing
==========================

The bank was rebuilt from a clean checkout at commit 255de8e and placed again on the floorplan of run B10 (run B12). A probe of ten global-routing iterations on that placement gave 21,065 of overflow. Each probe below places the bank with ``make place-hsp_bank`` at four threads and then runs ``global_route -congestion_iterations 10 -allow_congestion`` with the route stage's layer adjustments. Overflow is the router's total over M2 to M5 from that probe.

Cause
-----

Binning the congestion report by location showed where the overflow sat in B12 and B15. Nearly all of it was horizontal, with capacity 0, over the last data SRAM (x 83 to 100 um, y below 84 um), where no horizontal layer passes. The nets were the read data of the east pair (``u_data_array.g_macro[2]`` and ``[3]``) and the repair buffers on them. Their first registers had been placed east of the SRAM row, in the pocket between the back of the last data SRAM and the tag SRAM, which opens only to the north, toward the line pins beside it. Global routing then took the straight path across the SRAM.

.. code-block:: text

   (x um, direction, capacity)  overflow      B15
   (88, Horizontal, 0)          564
   (92, Horizontal, 0)          566
   (96, Horizontal, 0)          566
   top nets: net9406 ... u_data_array.g_macro\[3\].u_sram.read_data\[10\] ...

Fix
---

Three changes, each kept because its probe improved:

* The core is sized from the scan netlist, with each flop counted as the ``SDFHx1`` that replaces it, so that the starting utilization of 54% is that of the cells actually placed. Before, the core came from the synthesized area, and the scan netlist started at 57%. The core grew from 146.6 to 150.0 um square.
* The line pins stand only level with the band above the data SRAM row (88.2 to 152.3 um), and the tag pipeline's pins beside the pocket (51.0 to 84.2 um), so that no line register is drawn into the pocket.
* The fill and read registers of each SRAM pair (512 a pair) are placed in rows just north of the pair's channel before global placement, held while it runs, and then released to legalization and repair. An inclusive fence for them made the placer diverge twice (``GPL-0305``), with and without timing-driven mode.

Two other floorplans were tried and dropped: the tag SRAM in the north-east corner with the south-east corner open for logic and the last data SRAM facing it (B13 and B14, near-square and 1.1:1), and the tag SRAM's channel without its soft blockage (B16).

=== ========================================================= ========== =========
Run Floorplan                                                 Placed WNS Overflow
=== ========================================================= ========== =========
B12 B10's floorplan, rebuilt                                  -21.2 ps   21,065
B13 tag SRAM north-east, last data SRAM facing east, square   -28.6 ps   58,622
B14 as B13, core 1.1:1                                        -19.3 ps   65,413
B15 B12, core from the scan netlist                           +7.0 ps    14,760
B16 B15, tag channel unblocked                                +8.0 ps    40,586
B17 B15, line pins level with the band, mouth registers       +9.1 ps    3,709
=== ========================================================= ========== =========

.. code-block:: text

   B17 global route probe
   M2              420991        218510           51.90%             7 /  0 / 1912
   M3              720499        480737           66.72%             0 / 10 / 1046
   M4              441486        205813           46.62%             3 /  0 / 495
   M5              419662        184402           43.94%             0 /  3 / 256
   Total          2002638       1089462           54.40%            10 / 13 / 3709

Open
----

What remains in B17 lies over the last data SRAM again (about 900, the shared SRAM address ``u_data_array.address`` and some read data of column 3 toward the pocket), and along the line pins in the north-east (about 1,500). B15's clock tree reached +3.08 ps setup and +2.39 ps hold over SS and FF before its route was stopped in favour of B17's floorplan. The figures here are global-routing estimates; detailed routing is recorded in the table of runs.

Run B18
-------

B18 is B17's floorplan built in the main flow at eight threads: placement at +9.11 ps, then the clock tree at +7.39 ps setup and +2.96 ps hold over SS and FF (``logs/4_cts.log``), with 872 hold endpoints repaired from -59.8 ps. The route stage's global routing of 50 iterations then stopped with the congestion error after 47 minutes:

.. code-block:: text

   M2              421010        249523           59.27%             4 /  1 / 2126
   M3              720499        535227           74.29%             0 /  5 / 802
   M4              441486        229121           51.90%             7 /  1 / 1120
   M5              419662        184402           48.14%             0 /  3 / 292
   Total          2002657       1215902           60.71%            11 / 10 / 4340
   [ERROR GRT-0116] Global routing finished with congestion.

Fifty iterations gave no less than the probe's ten (3,709 on the placed design, 5,106 in ten iterations on the tree). The route stage now keeps ten iterations, allows the remaining overflow, and leaves it to the detailed router, whose marker count decides.

Run B19
-------

B19 routed B18's clock tree with ten global-routing iterations, allowing the remaining overflow (5,106). On global-routing parasitics the bank read -673.33 ps setup (``u_fill_gate.u_icg/ENA``) and -116.01 ps hold over 1,405 endpoints, most of them scan inputs, against +7.39 and +2.96 ps after the tree. Setup repair brought the setup to -140 ps, and hold repair was still in its first pass after 40 minutes when the run was stopped.

The hold misses come from the clock network. Reading the same clock-tree database with placement and then with global-routing parasitics, at FF, for the worst endpoint:

.. code-block:: text

                                          placement   global route
   clkbuf_leaf_5_clk/Y (BUFx8)            28.89       101.28
   delaybuf_6_clk/Y (BUFx12)              27.65        76.52
   commit_writeback_tags[1][5]_reg/CLK    218.64      355.63
   slack (min, FF)                        +7.56      -117.00
   hold skew                              149.07     -272.55

That leaf feeds the clock gates of the tag pipeline through ``delaybuf_6_clk``. Its five pins lie in a box of 51.7 x 19.5 um, and its global route is 207.5 um long (``GRT-0237``), about two and a half times their half perimeter, because clock nets are routed on M4 and M5 only and detour around the congested band. Ungated registers beside the gated ones keep short routes, so the skew between them grows by about 140 ps.

Two probes on the same clock-tree database, with ten global-routing iterations and no repair, looked for a setting that keeps the clock nets short:

===================================  =============  ============
Clock routing                        Hold WNS (FF)  Hold skew
===================================  =============  ============
M4 and M5 (as routed in B19)         -129.46 ps     -272.55 ps
M2 to M5                             -218.71 ps     -350.08 ps
M4 and M5, double width and spacing  not finished   not finished
===================================  =============  ============

More layers made it worse. The probe with a non-default rule had not ended when this record was written; the router dropped the rule on 112 clock nets to reduce congestion (``GRT-0273``). No route setting is chosen yet. The remedies left are less congestion where the clock-gate tree runs (the band above the tag channel) and a tree that keeps gated and ungated leaves of one area on the same buffers.

Run B20
-------

B19's global routes were read net by net. Of its 4,336 overflowed edges, about 2,100 had no capacity at all: horizontal edges over the last data SRAM, used by fill and read nets that run from the crossbar edge (x = 151 um) to the mouth registers (y = 88 to 90 um). Every one of the 1,024 line nets ends in the two mouth blocks, which were packed into the lowest 7 um of the band, so the horizontal tracks at that height could not take them and the router pushed the rest through the tag channel and over the SRAM. The other large group lay along the line pins, whose M4 stubs fill 77% of the M4 tracks in their stretch of the edge while global routing kept only 75% of M4.

B20 made three changes:

* The mouth registers take every third row, so that each block is 21 um tall rather than 7 um (``flow/hsp_bank/global_place.tcl``).
* Global routing keeps 90% of the tracks on M4 and M5, which carry no cell pins, and 75% on M2 as before (``flow/scripts/route.tcl``).
* Scan links are stitched within each group of flops that share a clock net, and a chain steps to another group only at the group's end (``flow/scripts/scan_stitch.tcl``). In B18's placement 3,157 of 6,839 scan links joined flops on different clock nets, and in B20's 65 of 7,240.

.. code-block:: text

   B20 global route on the clock tree (logs/5_route.log)
   M2              421231        187827           44.59%             4 /  0 / 80
   M3              720499        410906           57.03%             0 /  5 / 41
   M4              496319        218982           44.12%             3 /  0 / 59
   M5              473581        149292           31.52%             0 /  2 /  6
   Total          2111630        967007           45.79%             7 /  7 / 186

===================================  =============  =============
Figure                               B19            B20
===================================  =============  =============
Overflow, placed design (probe)      3,709 (B17)    104
Overflow, on the clock tree          5,106          186
Setup after the tree (SS)            +7.39 ps       +9.08 ps
Hold after the tree (SS and FF)      +2.96 ps       +4.31 ps
Setup on global-route parasitics     -673.33 ps     -118.08 ps
Hold on global-route parasitics      -116.01 ps     -37.13 ps
===================================  =============  =============

Placement itself read -38.32 ps (from +9.11 ps in B18), on the fan-out of ``release_read_way`` to the taller mouth blocks, and the clock tree's repair brought it to +9.08 ps. A probe of the same database with OpenROAD's other global router (``global_route -use_cugr``) left 113,160 units of wire overflow in ten seconds and was not pursued.

B20's route stage then repaired once on global-route parasitics, to -8.23 ps setup and +6.03 ps hold, but legalizing its 1,061 new buffers and rerouting their nets left -45.09 ps setup and -27.51 ps hold (``fill_line_in[459]_reg/D`` at SS), so the stage stopped before detailed routing.

Run B21
-------

B21 is B20 with the route stage split in two. The global-route stage now repairs in up to three rounds, each followed by legalization, incremental global routing and a new estimate, and saves its database and guides for the detailed-route stage (``logs/5_1_global_route.log``):

=======  ===============  ============  ===============================
Round    Setup (SS)       Hold          Buffers inserted (timing, hold)
=======  ===============  ============  ===============================
1        -45.09 ps        -27.51 ps     266, 409
2        +10.15 ps        -7.90 ps      22, 181
3        +10.15 ps        +1.43 ps      0, 12
=======  ===============  ============  ===============================

The detailed router (30 passes allowed, eight threads) then ran from 02:51. Its marker count after each pass:

.. code-block:: text

   pass     0      1      2     3     4     5     6     7     8     9    10   11   12   13
   markers  42029  20737  20773 7352  4375  3496  2812  2396  2098  1791 1267 868  816  777

The first ten passes took 50 minutes. From the tenth on, each pass took 7 to 14 minutes, mostly on one thread, for about 5% fewer markers, so that the remaining 16 passes would have run past three hours. The run was stopped in pass 14, and no routed database was written. The markers of pass 12 were spread over M2 to M4 (133, 104 and 92 shorts, 84, 55 and 98 end-of-line keep-outs). The router writes its markers only at the end, so where they lay was not seen.

Run B22
-------

B22 repeated B21's detailed route from the same global-route database and guides, with the router stopped after twelve passes and its markers written after each (``flow/scripts/route.tcl`` of commit 9bf3957, with the other scripts of commit eac1830). The passes gave the same counts as in B21, ending at 816 markers, in 1 h 32 min on eight threads:

.. code-block:: text

   pass     0      1      2     3     4     5     6     7     8     9    10   11   12
   markers  42029  20737  20773 7352  4375  3496  2812  2396  2098  1791 1267 868  816

The per-pass reports show where the markers lie. After pass 7, 2,086 of the 2,396 lay in a window of 35 x 40 um above the last data SRAM and the mouth of the tag SRAM's channel (x = 80 to 115 um, y = 80 to 120 um). There the east end of the second channel's mouth block, the line nets that enter it from the crossbar edge, the tag channel's nets and the shared SRAM address and enable nets from the tag pipeline all meet. The markers were shorts and end-of-line keep-outs on M2 to M4 (333, 226 and 140 shorts), cut spacing on V3 and V4, 102 against the supply rails and 24 against the last data SRAM's obstruction. Elsewhere the bank routed nearly clean (about 300 markers over the rest of the core).

The window is the next fix at the bank, judged again at global route and in the router's first ten passes: fewer cells in it (a partial placement blockage), the mouth block of the second channel moved west, away from the tag channel's mouth, and the shared SRAM address registers placed west of it.

The finish stage filled the rows, wrote the GDS and extracted the bank (``logs/6_finish.log``: -63.46 ps setup at SS, -4.77 ps hold at SS and -5.51 ps at FF), and the views for the top were written from it one corner a session. The first full sign-off run (``signoff run signoff/hsp_bank.toml --record``) ended in SIGNOFF FAIL:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed
   FAIL  structure    5 of 6 items passed    (rsp_opcode[1], rsp_opcode[3] constant)
   FAIL  routing      4 of 27 items passed   (829 markers, 309 shorts)
   FAIL  drc          3 of 10 items passed   (61 markers in 7 rules)
   FAIL  lvs          6 of 7 items passed    (87 shorts)
   FAIL  slack        33 of 36 items passed  (-63.5 ps setup SS, -5.5 ps hold FF)
   FAIL  clocks       7 of 10 items passed   (port skew 45.9 ps, clock slew 114.5 ps at TT)
   FAIL  electrical   7 of 13 items passed   (129 data pins over the slew limit at SS)
   PASS  ir           static drop 0.35% (2.4 mV)
   PASS  power        55.9 mW

Every miss stands in ``signoff/pending``. Every gate-level run fails at its first clock edge, from random and all-ones starts alike, on an assertion in the crossbar's RTL that is guarded by the crossbar's own reset register, which itself starts random. The two constant response opcode bits are constant by design and are now listed with their reason; a run of the structure check alone then passes. The markers of routing, DRC and LVS lie in the window named above. The bank's own checks on the routed database: scan shift passes through all four chains of 1,847 flops (``make scan-shift-hsp_bank SCAN_SOURCE=6_final``), and the SLVT share is 4.1% (``make check-slvt``).

Run B23
-------

B23 is B22's flow with a partial placement blockage at 40% over the window of B22's markers (x = 85 to 115 um, y = 80 to 120 um) during global placement (``flow/hsp_bank/global_place.tcl``). A first try that kept the blockage stopped in placement with ``DPL-0033``, because ``check_placement`` counts the taps inside a blockage as violations, whatever its density, so the blockage is now removed once global placement has run. Built in a build folder of its own on the sources of commit f3d71d0 with that change, at eight threads:

.. code-block:: text

   B23 global route on the clock tree (logs/5_1_global_route.log)
   M2              421319        193965           46.04%             3 /  0 / 12
   M3              720499        424625           58.93%             0 /  7 / 25
   M4              496319        225114           45.36%             1 /  0 /  8
   M5              473581        154817           32.69%             0 /  1 /  2
   Total          2111718        998521           47.28%             4 /  8 / 47

======================================  ============  ============
Figure                                  B21           B23
======================================  ============  ============
Placement (SS)                          -38.32 ps     -17.42 ps
After the tree, setup and hold          +9.08, +4.31  +8.79, +4.47
Overflow on the clock tree              186           47
Edges with no capacity overflowed       452           29
Setup on global-route parasitics        -118.08 ps    -109.08 ps
Hold on global-route parasitics         -37.13 ps     -58.46 ps
======================================  ============  ============

The remaining overflow lies at the mouth of the second channel (x = 60 to 90 um, y = 75 to 90 um).

The three repair rounds at global route then ended at +10.08 ps setup and +6.02 ps hold (B21: +10.15 ps and +1.43 ps):

=======  ===============  ============
Round    Setup (SS)       Hold
=======  ===============  ============
1        -56.94 ps        -25.04 ps
2        +6.97 ps         -0.68 ps
3        +10.08 ps        +6.02 ps
=======  ===============  ============

The detailed route of B23 (twelve passes) ended at 483 markers, against 816 in B22, and the finish stage wrote the GDS and extracted the bank (``logs/6_finish.log``: -57.88 ps setup at SS, 6.31 ns in all; hold -3.19 ps at SS and -6.49 ps at FF):

.. code-block:: text

   pass     0      1      2     3     4     5     6     7     8     9    10   11   12
   B22      42029  20737  20773 7352  4375  3496  2812  2396  2098  1791 1267 868  816
   B23      41121  16871  16435 5183  3390  2370  1987  1691  1571  1300 789  592  483

B23's database was built in a build folder of its own and has not had a sign-off run; B22's run is the one recorded in ``signoff/pending``.

Run B24
-------

B23's markers were read by location. Of the 483, 263 lay at the east end of the second channel's mouth block (x = 72 to 85 um, y = 100 to 110 um), just west of B23's blockage, and 172 at the top edge of that channel (y = 86 to 87 um), where its read data leaves the channel. The placed cells of B23's routed database, binned by 10 um, stood at 82 to 89% over the second mouth block and 72 to 84% over the first, while the channels below them held almost nothing. Of the bank's 3,920 hold buffers, 1,050 stood in the window x = 60 to 120 um, y = 80 to 120 um, and 1,630 over the first mouth. Nearly all were on the chains from the mouth registers to the SRAMs' write data pins, which need about 50 ps of hold. Hold repair puts its buffers next to the driver, so the chains filled the mouths. The channels' soft blockages keep only global placement out, so legalization can still use their rows.

The clock slew of B23 was measured at TT on its own extraction: 155 clock pins over 60 ps, worst 108.1 ps. They lie on leaves of 24 and 25 sinks driven by ``BUFx8``, most of them in and around the mouth blocks (``clknet_leaf_174_clk_regs`` at 80.8, 98.3 um, ``clknet_leaf_9_release_commit_clk`` at 107.1 ps). The late port register of B22's sign-off run, ``fill_line_in[314]``, is on such a leaf.

B24 holds three changes to B23's flow. The first is not part of this work: scan stitching orders each clock group's flops in bands again (commit 99e4b31). Its two sorts had been nested the wrong way round, so B23's chains ran by x alone, with 114.8 mm of scan links against 16.7 mm in band order, about 98 mm of wire on M2 to M5. Second, after every hold repair (clock tree, each global-route round, the ECO stage), each chain of buffers and inverters that ends on a macro input is moved beside its pin, and legalization puts it in the channel (``flow/hsp_bank/hold_buffers.tcl``). On B23's clock-tree database this moved 3,090 cells, with a largest displacement of 5.1 um, and took the second mouth from 82 to 89% down to 62 to 70%. Third, the bank's clock leaves are clustered at 20 sinks within 40 um instead of 30 within 50 (``cts_sink_clustering``). Built from synthesis on cores 0 to 3 at four threads, with the scripts of commit 0613c7d. The three changes went into one run, so the figures below do not show how much each one gave. The lower global-route usage fits the shorter scan links at least as well as the emptier mouths.

.. code-block:: text

   B24 global route on the clock tree (logs/5_1_global_route.log)
   M2              421256        202790           48.14%             2 /  0 / 13
   M3              720499        332767           46.19%             0 /  6 / 10
   M4              496319        228921           46.12%             1 /  0 /  6
   M5              473581         77600           16.39%             0 /  1 /  2
   Total          2111655        842078           39.88%             3 /  7 / 31

======================================  ================  ================
Figure                                  B23               B24
======================================  ================  ================
After the tree, setup and hold          +8.79, +4.47      -32.37, +4.50
Overflow on the clock tree              47                31
Global-route usage                      998,521           842,078
Setup and hold before repair            -109.08, -58.46   -136.43, -39.30
After repair round 1                    -56.94, -25.04    -114.81, -32.29
After repair round 2                    +6.97, -0.68      -86.02, -13.90
After repair round 3                    +10.08, +6.02     +10.07, -13.05
Router markers after 12 passes          483               85
Detailed route time (threads)           55 min (8)        58 min (4)
======================================  ================  ================

.. code-block:: text

   pass     0      1      2     3     4     5     6     7     8     9    10   11   12
   B23      41121  16871  16435 5183  3390  2370  1987  1691  1571  1300 789  592  483
   B24      30533  10885  9267  2284  1250  714   489   387   320   255  163  91   85

Of B24's 85 markers, 45 lie at the east corner of the second channel's mouth (x = 80 to 90 um, y = 80 to 90 um): 42 shorts, 18 end-of-line keep-outs and 16 spacing, on M2 to M4.

The setup miss after the tree came from ordinary buffers on the tag SRAM's address nets (``probe_set[5]`` into ``u_tag_array``), which the move also took to the pins. The move should be limited to the cells of hold repair, and that is not yet done. The global-route stage then stopped at its hold gate at -13.05 ps against -10 ps, on four input-port paths (``fill_line[367]`` to ``fill_line_in[367]_reg``, 34 ps in all), which the ECO stage's hold repair is meant to take. Detailed routing was started from the database that the stage had written before its gate: make took that database as up to date, so a stage that fails at its gate is not rerun unless its output is removed. That is a weakness of the flow and is listed here. B24 has not been finished or extracted, so its timing after detailed routing, its clock slew at TT and its port skew were not measured. Its resynthesis also wrote a netlist that differs from B23's (first at line 32,242), and the difference was not examined.

Run B25
-------

B25 ran the new ECO stage (``flow/scripts/eco.tcl``, commit 5a14963) on a copy of B23's routed database, on cores 8 to 11. The stage extracts the routed bank with the kit's rules and reads the result for SS, FF and TT. On that extraction B23 read -57.88 ps setup at SS, -6.49 ps hold at FF and -2.18 ps at TT, with 138 pins over the slew limit at SS. The stage then sized up tree buffers whose pins saw more than 52 ps at TT. Over three passes the clock nets over that target went from 16 to 11 to 10, for 34 buffers sized up, and three leaves stayed over it with ``BUFx24`` drivers. On those the wire sets the slew, so a leaf would have to be split. Design repair then inserted 360 buffers and resized 33 cells, and hold repair at a 10 ps margin inserted 902 hold buffers. In all 1,267 cells were added and 399 resized, and only those were legalized.

The first try kept the routed wires of unchanged nets and destroyed those of the 2,140 changed nets that had wires. The detailed router assigned tracks to every net from its guides on top of the old wires, ended its first pass at 3,321,928 markers and stopped on ``checkConnectivity break`` for 5,863 nets. The stage now destroys every signal and clock wire (44,343 nets) and routes the whole block from the kept guides. That second try did not converge as B23's own route had:

.. code-block:: text

   pass     0      1      2      3      4     5     6     7     8     9     10    11
   B25      48888  24665  24865  11817  8690  7401  6544  5932  5383  4505  3235  2629

The run was stopped in its twelfth pass, and no ECO database was written. The ECO's new cells landed in the same congested mouths. The chain move found nothing to move, because every chain into an SRAM pin ends on an unchanged, locked cell. The ECO stage on B24's routed database, with 85 markers, was started and stopped within a minute, when the time for this work ran out. No finish, views or sign-off run followed either database, so the figures of ``signoff/pending`` are still B22's.

Run B24: finish and sign-off
----------------------------

B24's detailed route (85 markers) was finished without the ECO stage, by ``flow/scripts/finish.tcl``
and ``flow/scripts/abstract.tcl`` of commit 876aaf5, run as stage commands in B24's build folder.
``make finish-hsp_bank`` there had started to redo the floorplan and placement, because the stage
inputs' content differs from the branch that built B24 by one line of ``flow/scripts/setup.tcl`` that
only the top reads, so it was stopped and the two stages were run by hand. B24's 4_cts, global-route
and detailed-route databases were not touched. The flow's own extraction read -52.78 ps setup at SS,
-16.36 ps hold at SS on one endpoint and -5.81 ps at FF.

The full ``signoff run signoff/hsp_bank.toml`` on commit f96ad34 (the RTL of the merged assertion
guards) ended SIGNOFF FAIL with 20 checks passing, the failures being gatesim's stale pending row
and the new misses that had no row yet. With ``signoff/pending`` updated (commit 18e9da0), the run
was repeated with ``--record`` and ended SIGNOFF OPEN, 21 checks passing and every miss in a
pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - B22
     - B24
   * - router markers (routing)
     - 829
     - 89
   * - DRC markers in judged rules
     - 61
     - 2
   * - LVS shorts
     - 87
     - 15
   * - setup at SS
     - -63.5 ps, 725 endpoints
     - -52.8 ps, 564 endpoints
   * - hold at FF
     - -5.5 ps, 43 endpoints
     - -5.8 ps, 9 endpoints
   * - hold at SS
     - +5.6 ps
     - -5.6 ps, 1 endpoint (``fill_line[255]``)
   * - port-register skew at SS
     - 45.9 ps, 5 registers
     - 63.1 ps, 698 registers
   * - clock slew at TT
     - 114.5 ps, 113 pins
     - 98.6 ps, 85 pins
   * - data slew at SS
     - 129 pins
     - 222 pins, worst 1.07 ns at ``fill_line_in[156]``
   * - gatesim
     - fails at the first edge
     - passes
   * - wire length
     - 584,320 um
     - 523,846 um

The remaining markers sit in two spots beside the last data SRAM: its pins at x = 82 to 85 um,
y = 86 to 88 um, and its east edge at x = 84.8 um. The port-register skew got worse with the smaller
leaves, which spread the input registers' arrivals (the limit is 5% of the period), and the data
slew misses are on the input-port registers' nets. Both need the ECO stage or a port-register
clock group of their own, and neither was tried here.

Run B26
-------

B24's sign-off reports, its marker report and its extracted database were read before any change.
The misses have four causes.

The port registers are spread by their clock gates. Nearly all of the bank's 1,594 port registers
sit below gates that drive port registers only, and the tree builder balanced the gates coarsely.
Measured on B24's extraction at SS with the flow's derates, the fill gate's 521 registers arrived
at 436 to 517 ps (mean 498), the line output gate's at 418 to 446 ps (mean 423), and the lookup
and snoop entries' at 388 to 405 ps. The fill gate hangs on a leaf of the gates' own tree whose
stage took 100 ps, and its three levels of buffers below it added about 190 ps more. Sign-off's
figure is the fill register furthest from the mean:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.06313 ns (at most 0.04445), fill_line_in[266]_reg/CLK at 0.4834,
        mean 0.4203; 698 of 1614 port registers over

The late fill clocks are also the cause of the input hold miss at SS (``fill_line[255]`` to
``fill_line_in[255]``), since the input budget counts from the mean arrival.

The fill nets are long and unbuffered. The fill registers stand at the channel mouths, 85 to 135 um
from their pins on the east edge, and each was driven by its port buffer alone. Where the net was
detoured on its way down into the mouth block, its load grew to three times its length:

.. code-block:: text

   fill_line[156]  input12999 BUFx3 at (151.2, 107.5) um  ->  fill_line_in[156]_reg at (31.7, 93.2) um
                   134 um apart, 63.8 fF, 1,066 ps at the D pin (SS)

All 222 data pins over the slew limit are of this kind.

The router's markers sit at the corners where an SRAM's top pins meet its channel's mouth. Of
B24's 85 markers, 44 lie within 3 um of the last data SRAM's top west corner (x = 82 to 84 um,
y = 85 to 88 um). The top 6 um of a fakeram's pins are its address, write and chip enables and
clock, so the shared address nets, the hold chains on them, the read data of both SRAMs of the
channel and the fill nets of the mouth block all turn there. Global routing had already put 60 of
its 163 units of overflow there, on edges over the SRAM that have no horizontal capacity, and 14 at
the third SRAM's top east corner.

The clock slew misses at TT lie on the leaves in the same band. The worst,
``clknet_leaf_208_clk_regs``, drives 20 registers and the last data SRAM's clock pin at its top
corner, over 18 x 13 um, and reached 98.6 ps, while leaves of the same size elsewhere stay near
40 ps.

The setup miss is a loss after global routing. B24's global route ended at +10.07 ps, and its
extraction read -52.8 ps on ``u_line_state.line_bound[49]`` to ``ready_slot[3]``, a path of ten
logic levels across the bank to the output registers at the east edge.

B26 holds five changes to B24's flow, built from synthesis in a build folder of its own on
cores 0 to 3 at four threads (commit 2439887):

* After the tree, ``flow/hsp_bank/port_clocks.tcl`` balances the port registers against their mean
  arrival at SS, first by gate and then by leaf (flow chapter, Clock tree). A gate or leaf whose
  port registers arrive more than 15 ps early gets ``BUFx2`` cells ahead of it, and a late gate is
  fed from an earlier tap of the tree. It is run again by the ECO stage on the extracted tree.
* Every net longer than 60 um gets repeaters, after the tree and in the global-route stage's design
  repair (``max_wire_length_um``).
* Setup is repaired at global route with a 30 ps margin (``global_route_setup_margin_ps``).
* The router has 20 passes (``route_passes``).
* The east mouth block is shifted west by its overhang, so that it ends at the last data SRAM's
  halo (dropped after this run, see below).

.. code-block:: text

   B26 clock tree (logs/4_cts.log)
   port_clocks: before balancing, 1593 port registers, mean 440.2 ps, 388.7 to 459.5 ps, furthest 51.5 ps from the mean
   port_clocks: round 1 of leaves, 14 buffers ahead of early leaves, 3 on single registers
   port_clocks: round 2 of leaves, 0 buffers ahead of early leaves, 13 on single registers
   port_clocks: after balancing the leaves, 1593 port registers, mean 443.5 ps, 429.1 to 465.3 ps, furthest 21.8 ps from the mean
   [INFO RSZ-0038] Inserted 2283 buffers in 2061 nets.
   [INFO RSZ-0032] Inserted 2458 hold buffers.

On the placed tree no gate was off by more than the window. The spread came from inside the fill
gate's branch, whose earliest register hung on a branch net among the leaf buffers at 388.7 ps.

The shifted block made the routing worse. Global routing on the tree left 179 overflowed edges
(B24: 31), and 243 of the 304 units of overflow after the first repair round lay at the third SRAM's
top east corner (x = 60 to 70 um, y = 80 to 90 um), on edges over that SRAM with no horizontal
capacity. The block's registers over the third SRAM reached its top pins across its body, as those
over the last SRAM had in B24. The shift was dropped (commit 5e2a502), and B27 was built without it
on cores 12 to 14 while B26 went on.

.. code-block:: text

   B26 global route on the clock tree (logs/5_1_global_route.log)
   M2              421258        215495           51.16%             5 /  2 / 64
   M3              720499        388607           53.94%             1 /  7 / 64
   M4              496319        220848           44.50%             5 /  0 / 29
   M5              473581         71502           15.10%             0 /  5 / 22
   Total          2111657        896452           42.45%            11 / 14 / 179

   B27 global route on the clock tree (logs/5_1_global_route.log)
   M2              421224        202004           47.96%             1 /  0 /  2
   M3              720499        363029           50.39%             0 /  1 /  1
   M4              496319        223975           45.13%             1 /  0 /  7
   M5              473581         71310           15.06%             1 /  0 /  1
   Total          2111623        860318           40.74%             3 /  1 / 11

Run B27
-------

B27 is B26's flow with the east mouth block back over its channel, as in B24 (commit 5e2a502),
resynthesized and built on cores 12 to 14 at three threads while B26 went on. On its tree the
balancing took the furthest port register from 53.5 to 19.8 ps off the mean, with one buffer on the
line output gate and five on single registers. Its global route left 11 overflowed edges and 4 units
of overflow, against 31 and 163 in B24, none of it at the SRAM corners. The port registers'
spread on the tree is a placement estimate, measured from their mean arrival at SS.

======================================  ================  ================  ================
Figure                                  B24               B26               B27
======================================  ================  ================  ================
Furthest port register, tree            n/a               21.8 ps           19.8 ps
Repeaters on nets over 60 um (tree)     none              2,283             2,196
After the tree, setup and hold          -32.37, +4.50     +3.97, -0.31      -1.09, +0.46
Overflow on the clock tree              31                179               11
Global-route usage                      842,078           896,452           860,318
Setup and hold before repair            -136.43, -39.30   -152.39, -51.71   -121.09, -29.28
After repair round 1                    -114.81, -32.29   -15.73, +0.96     -25.17, -30.97
After repair round 2                    -86.02, -13.90    +29.48, +6.04     +1.47, +2.76
After repair round 3                    +10.07, -13.05    not needed        not needed
======================================  ================  ================  ================

B24 and B27 differ by the balancing, the repeaters and the wider setup margin, so the figures do
not show which of them took the overflow from 163 to 4 units.

Detailed route of B26 and B27
-----------------------------

B26's route stage read the database of the second repair round (+29.48 ps setup, +6.04 ps hold,
against +10.07 ps and -13.05 ps in B24). Its router marked more than B24's from its first pass,
as the overflow at the third SRAM's corner foretold. B27's route stage, on cores 12 to 14 at three
threads, read the database of its second round (+1.47 ps setup, +2.76 ps hold):

.. code-block:: text

   pass     0      1      2     3     4     5     6     7     8     9     10
   B24      30533  10885  9267  2284  1250  714   489   387   320   255   163
   B26      39343  15310  14679 4218  2702  1982  1586  1389  1351  1250  1130
   B27      30805  12646  12360

Of B26's 1,130 markers after pass 10, 860 lie at the third SRAM's top east corner (x = 60 to 70 um,
y = 80 to 90 um) and 178 just east of it, where its global route had overflowed. B26 is therefore
not a candidate for hand-off, whatever its timing. Its passes took five to six minutes each from
the seventh on. Its route ended in the eleventh pass (1,104 markers at 70% of it), together with
the processes that ran it, before it wrote a routed database, so no finish, views or sign-off run
followed. B27's
passes took 15 to 20 minutes at three threads, and its route stage was ended in its fourth pass,
after 12,360 markers in pass 2 (B24: 9,267), so it wrote no routed database. The stop was a
mistake: a kill meant for a failed detailed route of the top (run T21) was sent by process id
without checking the process's folder, and it hit B27's router. B27 was routed again from its
global-route database on cores 8 to 11 at four threads (record "Run B27: detailed route again").

What failed or was not checked: B26 and B27 have no finished database, extraction, views or
sign-off run in this record, so ``signoff/pending`` still holds B24's figures and B24's views are
still those in B24's build folder. The port-register balancing has been judged on placement
estimates only. The repeaters and the 30 ps margin were put into one run with the balancing, so
their separate gains are not known. The ECO stage has not converged (run B28).

Run B28: ECO stage on B24's routed database
-------------------------------------------

The ECO stage was changed to route again only the nets whose pins changed or moved, as the
router supports on a routed block: nets that keep their wires are taken as they stand in its
first three passes, and only nets without wires are routed. Every cell's master, place and
orientation and every net's pins are recorded before repair. A cell that has only changed
threshold keeps its pin shapes and its nets keep their wires. After legalization and the
incremental global route, the changed nets lose their wires, and every net that still has wires
loses its guides, since in B25 the router had assigned tracks to every net that had guides. The
port-register balancing of B26 runs in the stage too, on the extracted tree.

B28 ran the stage on a copy of B24's ``5_route.odb`` on cores 12 to 14 at three threads:

.. code-block:: text

   eco: 222 slew violations before repair
   eco: clock slew pass 1, 16 clock nets over 52 ps at TT, 16 buffers sized up
   eco: clock slew pass 2, 10 clock nets over 52 ps at TT, 10 buffers sized up
   eco: clock slew pass 3, 8 clock nets over 52 ps at TT, 3 buffers sized up
   port_clocks: before balancing, 1594 port registers, mean 431.4 ps, 389.3 to 498.6 ps, furthest 67.2 ps from the mean
   port_clocks: after balancing, 1594 port registers, mean 431.0 ps, 380.9 to 467.9 ps, furthest 50.1 ps from the mean
   [INFO RSZ-0038] Inserted 2042 buffers in 1966 nets.
   [INFO RSZ-0032] Inserted 294 hold buffers.
   eco: 2348 cells added, 107 resized, 0 removed
   eco: 4793 nets to route (112 of them unrouted before), wires of 0 destroyed

The incremental global route had already removed the wires of all 4,793 changed nets. The router
read 70,224 guides (592,289 in B25) and assigned tracks to those nets only, but its first pass
did not converge:

.. code-block:: text

   Completing 20% with 0 violations.
   Completing 30% with 834963 violations.
   Completing 60% with 1377753 violations.
   Completing 80% with 1930536 violations.
       elapsed time = 00:28:54, memory = 13279.48 (MB).

The markers named nets all over the block, not the changed nets' neighbourhoods alone. The run was
stopped there, and no ECO database was written. The stage's balancing of that run moved gates only;
the leaf balancing of B26 came later. Why the router marks so much around kept wires has not been
found. Finish therefore still reads ``5_route.odb``.

Run B27: detailed route again
-----------------------------

B27's global-route database was routed again on cores 8 to 11 at four threads, with the stage
scripts of commit f2054b3 (the same route, finish and view scripts as B27's own flow). The router
ran its first pass and the twenty passes after it (``route_passes``), and ended at 34 markers,
against B24's 85 (``logs/5_route.log``):

.. code-block:: text

   pass     0      1      2     3     4     5    6    7    8    9    10   11   12   13-17   18  19  20
   B27      30805  12646  12360  3101  1575  1130 747  565  491  358  175  121  66   61-60   40  34  34

Finish, the views (one corner a session, with the bloated abstract of that commit) and a full
``signoff run`` without ``--record`` followed, in B27's build folder. The flow's own extraction
read -34.14 ps setup at SS (TNS -0.76 ns), -10.97 ps hold at SS and -1.18 ps at FF. From the
sign-off run's log, against B24's recorded run:

.. list-table::
   :header-rows: 1

   * - Check
     - B24
     - B27
   * - router markers in the final database
     - 89
     - 34 (9 shorts among the routing check's rules)
   * - LVS shorts
     - 15
     - 3
   * - setup at SS
     - -52.8 ps, 564 endpoints
     - -34.1 ps, 57 endpoints (0.76 ns in all)
   * - hold at SS
     - -5.6 ps, 1 endpoint
     - -11.0 ps, 1 endpoint (``probe_set[0]`` to ``fill_line_in[387]`` SI)
   * - hold at FF
     - -5.8 ps, 9 endpoints
     - -1.2 ps, 1 endpoint
   * - hold at TT
     - passes
     - -1.1 ps, 1 endpoint (a new miss, no pending row)
   * - data slew at SS
     - 222 pins, worst 1.07 ns
     - 23 pins, worst 0.505 ns at ``release_commit_line[334]``
   * - port-register skew at SS
     - 63.1 ps, 698 registers
     - 82.7 ps, 441 registers (the lookup entries early)
   * - port-register skew at FF
     - 44.6 ps
     - passes, so its pending row must go
   * - clock slew at TT
     - 98.6 ps, 85 pins
     - 84.1 ps, 105 pins

The repeaters took the data slew from 222 pins to 23 and the setup miss from 564 endpoints to 57,
and the router markers fell to 34 without the mouth shift. The port-register balancing made the
skew worse at SS: it works on placement estimates, and the routed tree put the lookup entries
80 ps ahead of the mean. The sign-off run ended SIGNOFF FAIL with 21 checks passing (gatesim,
rtl, ir, mutants, power and equiv among them). Slack and clocks fail because the new hold miss at
TT has no pending row and the FF skew row no longer matches a miss, and record fails because cell
area (6,638.8 against 6,118 um2), power (57.9 against 56.3 mW) and setup differ from B24's
recorded figures. Routing, drc (4 markers of M4.S.1 at x = 84.85 um, y = 108.8 and 132.0 um),
lvs and electrical stay open under B24's rows. ``signoff/pending`` and ``runs/signoff.csv`` still
hold B24's recorded run; B27 is the candidate for the next recorded run and for the top's views.

Run B27: views with the unbloated abstract, and the recorded sign-off run
-------------------------------------------------------------------------

B27's finished database was given new views by ``flow/scripts/abstract.tcl`` of commit 0988656
(the abstract without bloating, with each obstruction that overlaps a single pin moved into that
pin's port), one corner a session, each session in a folder of its own on four cores. The SS
session moved 39 shapes into the ports of 12 pins. The views' clock tree paths at SS are 269.9 ps
(min) and 438.2 ps (max), and at FF 167.4 and 261.7 ps. These views replace the bloated ones in
B27's build folder and are the views of top run T22.

``signoff/pending`` was then written for B27's figures (commit f6874fd): hold rows at TT were added,
the port-skew row at FF was dropped, and every other row carries B27's figure. ``signoff run
signoff/hsp_bank.toml --record -j 7`` on that commit, on cores 8 to 14, read B27's layout. B27's
netlist was synthesised from the bank RTL of commit f2054b3, which differs from that commit's only
in the assertion guards of ``hsp_tag_pipe`` and ``hsp_hold_queue``; equiv, rtl and gatesim pass on
it. From the run's log:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 270 s
   OPEN  electrical   9 of 13 items passed, 547 s
   OPEN  slack        29 of 36 items passed, 549 s
   OPEN  routing      4 of 14 items passed, 672 s
   OPEN  drc          3 of 4 items passed, 916 s
   PASS  mutants      2 of 2 items passed, 1039 s
   OPEN  clocks       6 of 10 items passed, 1100 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hsp_bank (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every miss stands under its pending row, with B27's figure. ``runs/signoff.csv`` now holds B27's
figures (cell area 6,638.8 um2, 57.9 mW, -34.1 ps setup and -11.0 ps hold at SS), and
``runs/hsp_bank_final.png`` is B27's finished layout.

The project's own checks then ran on the recorded run's files (commit 3f70178, cores 8 to 14):
``make scan-shift-hsp_bank SCAN_SOURCE=6_final`` shifted a pattern through the four chains of
B27's finished netlist (7,388 flops, 1,847 a chain, each arriving after exactly 1,847 cycles),
``make check-slvt`` read 6.6 % SLVT of 48,836 standard cells, and ``make check-clocks`` read, on
the sign-off run's extraction:

.. code-block:: text

   corner   insertion min / mean / max (ps)   register skew   macro clock pins
   SS       312.0 / 403.3 / 467.4             155.4 ps        436.2 to 457.6 ps
   FF       183.3 / 216.2 / 270.9              87.6 ps        230.5 to 247.4 ps

   utilization 61.78 % (6,733.4 um2 of cells and 7,174.0 um2 of macros in 22,511.7 um2 of core)

The recorded run was repeated on commit 64a0af3, whose only change to the bank is the assertion
guard of ``hsp_data_array`` (the top's gate-level simulation had failed on that assertion from
random and all-ones starts), so that the bank's run and the top's read the same RTL. It ran on
cores 0 to 11 (``-j 12``) in 718 s and ended as before: ``SIGNOFF OPEN hsp_bank (not signed
off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical``. Its 26 figures equal the
first recorded run's, so ``runs/signoff.csv`` is unchanged. Mutants: 27 of 30 and 18 of 20 in
control; coverage with the bank-pin bench 99.6 % of lines and 99.5 % of branches (92.7 % and
88.0 % by the top's bench alone).
