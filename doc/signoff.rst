Sign-off
========

The block is signed off when one run of ``make signoff`` gives SIGNOFF PASS at both levels and every check of the project's own passes. ``make signoff`` builds the bank to GDS and writes its views, builds the top on those views to GDS, runs the sign-off command on the bank and then on the top, and then runs the checks below. It takes hours and runs outside CI. A failing step does not stop the later ones, and the target fails at the end if any step failed or a level's verdict is not PASS (an OPEN verdict, with misses on the pending list, is not a sign-off).

=================== ======================================================================
Step                What it runs
=================== ======================================================================
build               ``finish-hsp_bank``, ``abstract-hsp_bank``, then ``finish-akola_hsp``
sign-off            ``signoff run signoff/NAME.toml``, bank first
``check-flat``      flat timing of the top with its four banks (``scripts/flat_timing.tcl``)
``check-slvt``      SLVT share of each level (``scripts/slvt_share.py``)
``check-ir``        static IR drop across both levels (``scripts/flat_ir_drop.py``)
``check-clocks``    utilization, clock insertion delay and skew of each level (``scripts/clock_report.tcl``)
``check-wires``     spacing and width of the routing layers over each level's whole GDS (``scripts/wire_drc.py``)
``check-reset``     four-state reset simulation
``check-scan``      scan shift simulation through every chain
``check-latency``   snoop and release latency of each bank
=================== ======================================================================

Both sign-off runs write to the command's own folder, ``build/signoff/NAME``, where the top's check of its hardened bank looks for the bank's run. The project's checks read what the sign-off command wrote, so that they judge exactly the signed-off netlists and parasitics: ``OUT/layout/final.v``, ``OUT/layout/final.odb``, ``OUT/parasitics/CORNER.spef`` and ``OUT/report.json`` of each level. Each target takes ``SIGNOFF_RUNS`` (default ``build/signoff``) to name another pair of runs, and ``CHECK_CPUS`` to pin the tools to a set of cores.

The sign-off command judges each level on its own: slack in both modes at SS and FF with extracted parasitics, the port budgets, the skew of port registers, each level's own IR drop against its share, and the rest of its list. The project's checks cover what it leaves out. It does not time the levels together, does not count threshold flavours, and judges each level's drop against that level's share only.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in ``sta``, one session for one mode and one corner, because a session with several corners mixes their clock latencies. It reads the ASAP7 NLDM libraries of the corner (RVT, LVT and SLVT), the typical fakeram and fakeregfile views, the bank's final netlist and then the top's, and links the top with ``u_bank0`` to ``u_bank3`` as instances of the bank's netlist. The top's SPEF is read for the top, and the bank's SPEF once for each bank with ``-path``. The top's SDC of the mode is read with the clock propagated, in on-chip variation analysis. The derates that the bank's SDC puts on its own fakeram cells (0.90 early, 1.10 late) are applied after it, because the top's SDC derates the bank's Liberty view, which is absent from a flat netlist. The parasitics are then read again, since a load set by the SDC reaches a net's reduced model only after that.

The sign-off command writes the SPEF of a flat layout with ``|`` as its divider, so that a ``/`` in a name (the units under a kept module) stays part of the name. ``sta`` holds such names from the Verilog with the ``/`` escaped, so the script reads a copy in ``build/flat`` in which every ``/`` of a name is escaped and the divider is ``/`` again.

The session fails on any of these:

* a driver whose net reaches another pin and carries no parasitics, or only part of them
* negative setup or hold slack anywhere in the flat design (WNS and TNS are printed)
* a bank pin outside the budget that the bank's own SDC gives it

The budgets are read from the bank's SDC of the same mode, so they never drift from it. In both modes the crossbar ports and ``rst_n`` have 195 ps maximum and 15 ps minimum input delay, and -25 ps to 125 ps output delay (540 ps maximum on the read data outputs ``rd_*``). The scan ports have the crossbar budget in ``func`` and 1300 ps and 0 ps in ``shift``. A budget counts from the mean clock arrival at the bank's own registers, the mean of the early and late latency of every register clock pin of that instance, SRAMs left out, as the bank's SDC counts it. For each pin the script computes the budget that the top actually uses:

============ ======================================================================================
Figure       Definition, times at the corner of the session
============ ======================================================================================
input max    latest arrival at the bank's loads of the pin, less the bank's mean clock arrival
input min    earliest arrival at the top's driver of the pin, less the bank's mean clock arrival
output max   period plus the mean clock arrival, less the setup uncertainty and the tightest setup required time at the bank's driver
output min   mean clock arrival plus the hold uncertainty, less the tightest hold required time at the top's loads
============ ======================================================================================

Each figure is taken on the side of the boundary that charges the wire across it to the budget. A maximum must not exceed the budget and a minimum must not fall below it. Pins that carry no clocked path in a mode are listed, not judged: ``scan_en`` in ``func``, held by case analysis, and ``rsp_opcode[1]`` and ``rsp_opcode[3]``, tied in the bank. Every timed pin, its figure, budget and margin are written to ``build/flat/MODE_CORNER.rpt`` with the ten worst setup and hold paths.

A known weakness remains in ``shift``. OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so in a ``shift`` session the registers behind clock gates carry no clock. In the trial run below 4,215 of the 7,388 registers of each bank had a clock in ``shift`` and every one in ``func``. Flat ``shift`` timing therefore leaves out the shift paths into and out of gated registers. The sign-off command times them at each level, and the flat script still has to do so, for example by holding the scan enable of the scan flops alone and leaving the gates' test enables free.

In a flat session the top's own port budgets count from the mean arrival of all registers, those of the banks included, while the top's sign-off run counts only its own. The top's port paths can therefore read a few picoseconds differently here.

SLVT share
----------

``scripts/slvt_share.py`` counts the standard cells of one level by threshold flavour, from a Verilog netlist or from a database (read by ``openroad``). Taps, fillers and decaps carry no logic and are left out. It fails above the specification's 28 % and on a file with no standard cell or with a cell of unknown flavour.

Flat IR drop
------------

The specification shares the 3 % static drop as 0.5 % for the bank and 2.5 % for the top, and the
sign-off command holds each level to its share. Each sign-off run measures its level fed ideally at
its own supply pins, so a bank cell sees the top's drop at the bank's pins plus the bank's own drop.

The top's sign-off IR run cannot give the first of those figures. It hangs each hardened bank's
whole current (57.9 mW, 83 mA) on one node at the bank's centre, and each register file's on one
node at its own: in run T22 the worst drop on VDD (43.6 mV, 6.22 %) was the node of ``u_bank2`` at
its centre (165.474, 81.3 um), the next three were the other banks' centres, and the heaviest
currents in ``ir/VDD.current.csv`` were the V6 vias of the one M6 strap nearest each bank's centre
(4.4 mA in each, across the die), where the grid reaches that node. Tried again with signoff 1.6d
on T24's layout, fed at the bump points (``signoff run --only ir``), it read 6.91 % (48.3 mV) on VDD
at the same node of ``u_bank2``, so the fault stands. In silicon a bank draws its
current through the top's 392 to 414 V5 vias on its M5 supply pins, each from the bank cells
nearest to it.

``make check-ir`` (``scripts/flat_ir_drop.py``) therefore solves the top's grid again, with the
solver that the flow uses (``analyze_power_grid`` in ``openroad``), and spreads each macro's
current over its supply vias:

* ``scripts/bank_power_map.py`` turns the bank's sign-off run into a map of points in the bank's
  coordinates: each cell's power (``power/instances.tsv``) at its place in the bank's DEF, each
  SRAM's power, with the 4.0 mW that the configuration adds to it (``power.macro_mw``), spread
  evenly over points 2.7 um apart inside its outline. The total equals the bank's run (57.863 mW).
* ``scripts/flat_ir.tcl`` reads the top's sign-off database and sets every top instance to its
  power in the top's run. For each bank it finds the net's vias that land on the bank's supply
  pins, moves every point of the map into the top through the bank's placement and orientation,
  and gives its power to the nearest of those vias, where a sink cell of its own draws it. A
  register file's power (its Liberty figure and the configuration's 4.0 mW) is shared evenly among
  the vias on its M4 pins. The sink cells are made in one ``openroad`` session, which writes a
  scratch database, and the grid is solved in a second, since OpenSTA knows only the masters that
  exist when a database is read. The net is fed over its M9 pin shapes, as in sign-off. Layer and
  via resistances per square are the kit's (``setRC.tcl``, per micron of a minimum-width wire,
  times that width); the kit gives none above M7, so M8 and M9 take M7's and V9 takes V8's.
* Each rail is judged on two figures. The worst drop of the top's own grid, at its cells (the
  register files' vias among them) and at the banks' vias, must be within the top's share, which
  the script reads as ``ir_drop_pct`` from the top's limits (2.5 %). The flat drop at the banks, the worst drop at a bank's vias plus the
  bank's own worst drop from its sign-off run, must be within the specification's 3 %. The check
  fails if either is missed. ``--reports DIR`` judges the solver's reports of an earlier run
  (``flat_ir_VDD.txt`` and ``flat_ir_VSS.txt``) without solving again.

The total power solved equals the top's sign-off run (320.98 mW in T22). What the check leaves
out: the drop inside a register file (its model has no grid), the bank's current is placed by its
cells' origins and the SRAMs' outlines, not by their pins, and the bank's own drop is taken as its
worst figure wherever the top's drop at its vias is worst.

The check fails (exit 2) on a top limits file without a numeric ``ir_drop_pct``, a sign-off report
without an ir check or a measured drop on either rail, a solver report without both figures, a
top power file without instance and power columns, an instance of the top's power file that is
not in the database, a bank instance with power but no place in the bank's DEF, a macro without
vias on its supply pins, an SRAM whose size is not in the kit's LEF, a map whose total differs from
the power read, or an unparsed line of the solver's voltages.

Clock and utilization report
----------------------------

``scripts/clock_report.tcl`` runs in ``openroad`` on one level's database at one corner. It reads the parasitics from a given SPEF, after checking that every connected driver is annotated, or else estimates them from placement. ``make check-clocks`` gives it the flow's final database and the SPEF of the flow's own extraction, which spell names alike; the sign-off SPEF writes the tree builder's flat names that hold a slash as paths into a unit, and left 2,073 of the top's drivers unannotated in T22. It prints core, cell and macro area and the utilization (cells, taps and macros over the core), then the insertion delay of ``clk`` at the register clock pins (minimum, mean and maximum, macros left out), their spread, the tool's own setup skew figure, and the insertion delay at macro clock pins (the SRAMs, and at the top the banks' ``clk`` pins). The tool's skew figure counts whole launch and capture paths with derates and reads several times the spread of the arrivals, so both are given. None of these figures is judged, since the sign-off command already judges the skew at port registers and the specification sets no bound on the others. The report serves the run table. It fails on a missing database, view or constraints file, an incompletely annotated SPEF, a clock that reaches no register, or an unparsed tool report.

Wire check
----------

The sign-off command runs the flow's KLayout deck for ASAP7 on a sample of the die's 10 um
windows (52 of the bank's 256, drawn by ``--seed``), and that deck's M2 and M3 spacing rules count
a gap only between edges of one length class: its M3.S.1 (18 nm) leaves out every marker that
touches an edge of 36 nm or less, and its M3.S.2 to M3.S.4-5 leave out those that touch an edge of
the other class, as the rules' own text states. A wire that runs 3 or 9 nm from the 34 nm end of a
supply via stack's M3 pad is therefore in no rule, and a marker outside the drawn windows is not
seen. ``make check-wires`` runs ``scripts/wire_drc.py`` on each level's ``6_final.gds``, the file
that sign-off reads, over the whole die:

================ =====================================================================
Rule             What is measured
================ =====================================================================
M2.S.1, M3.S.1   any two edges closer than 18 nm (Euclidean), whatever their lengths; the
                 kit's other M2 and M3 spacings are all larger, so each marker breaks one
M2.W.1, M3.W.1   width under 18 nm
M4.W.1, M5.W.1   width across the wire under 24 nm
M4.S.1, M4.S.2   vertical spacing under 24 nm, horizontal spacing under 40 nm
M5.S.1, M5.S.2   horizontal spacing under 24 nm, vertical spacing under 40 nm
V1.S.1 to V3.S.1 cuts closer than 18 nm (projection)
V4.S.1-2-3       cuts closer than 33 nm (Euclidean)
================ =====================================================================

It does not measure M1 (the cells' own layer), the metal of the SRAM macros (the GDS has none;
the router's checker, which sign-off runs afresh, covers wires against their pins) or the kit's
tip-to-tip and parallel-run rules of M4 and M5. It prints each rule's count and first places,
writes them to ``build/reports/wires_LEVEL.json``, and fails (exit 1) on any marker; it cannot run
(exit 2) on a file that is not a GDS, without the named cell, or without shapes on one of the
eight layers. ``make check-wires-selftest``, part of ``make ci``, writes six small GDS files
(``scripts/wire_drc_selftest.py``) and holds the check to its result on each: a clean one passes;
an M3 pad 90 x 34 nm with a wire 3 nm from its end, two M5 wires end to end 30 nm apart and two V4
cuts 20 nm apart each fail on their one rule; a file without M4 and a text file cannot run.

DRC windows
-----------

The deck's other rules (bends, tip-to-tip, parallel run, the cuts' enclosures) run only in the
windows that a sign-off run draws. ``make drc-windows LEVELS=NAME`` runs the sign-off command's DRC
alone on further draws (``signoff run signoff/NAME.toml --only drc --seed N``, for each ``N`` in
``DRC_SEEDS``, 1 to 4 by default, each into ``build/signoff/drc_seeds/NAME/seedN``, at ``DRC_JOBS``
jobs), and ``scripts/drc_windows.py`` then tallies the draws together: which windows of the die's
grid of 10 um windows they cover, which they leave out, and each rule's markers counted once per
place, with the draws whose report fails the rule (``build/reports/drc_windows_NAME.txt`` and
``.json``). A folder of a full sign-off run may be given to the script too. It judges nothing: the
verdict on each draw is the sign-off command's, and the target exits 1 when any draw fails. The
script cannot run (exit 2) on a folder without clipped windows, a window that it cannot place on
the grid, or a violations list or report that it cannot read. Draws favour the cell-dense part of
the die, so a few draws leave most of the windows over the SRAMs out; the run record gives the
windows covered.

Hand-off
--------

``make handoff`` builds both levels with their views and collects them in ``build/handoff/NAME/``: the GDS, the abstract LEF, the Liberty view of each corner (SS, TT, FF), the final netlist, the SPEF written by the finish stage and the SDC of each mode for each corner, with ``SHA256SUMS`` over all of them. ASAP7 has one set of extraction rules, so one SPEF serves every corner. The SDC files are written by ``flow/scripts/handoff_sdc.tcl`` from the level's final database, one session for each mode and corner, and read without the sign-off installation (integration notes, Views).

Checks seen to fail
-------------------

Every check was run once on an input that it must refuse.

=================== ============================================================ =========================================================================================
Check               Input                                                        Result
=================== ============================================================ =========================================================================================
flat timing         top's synthesized netlist, SPEF of one net (``rst_n``)       MISS, 45,007 drivers unannotated, exit 1
flat timing         top netlist at placement, no clock tree                      MISS on parasitics, setup, hold and 12 of 16 bank budgets, exit 1
SLVT share          bank netlist with every RVT cell renamed to SLVT             MISS at 98.2 %, exit 1
SLVT share          netlist cut after its first 1,000 bytes                      cannot run, no standard cell, exit 2
SLVT share          a SPEF file given as the design                              cannot run, exit 2
flat IR drop        top power file cut to its instance and cell columns          cannot run, no instance and total_w columns, exit 2
flat IR drop        bank DEF without one data SRAM                               cannot run, the SRAM has power but no place, exit 2
flat IR drop        T30's reports with the top cells' VDD drop at 2.800 %        MISS, top grid 2.800 % against the top's 2.50 %, flat figures pass, exit 1
flat IR drop        T30's reports with the bank vias' VDD drop at 2.600 %        MISS, top grid 2.600 % against the top's 2.50 %, flat 2.800 % (bank 0.200 %) passes, exit 1
flat IR drop        top limits without ``ir_drop_pct``                           cannot run, no ``limits.ir_drop_pct``, exit 2
clock report        SPEF of another design                                       cannot run, drivers without parasitics, exit 2
wire check          M3 pad 90 x 34 nm, wire 3 nm from its end                    MISS, M3.S.1 1 marker, exit 1 (``make check-wires-selftest``, in CI)
wire check          two M5 wires end to end 30 nm apart                          MISS, M5.S.2 1 marker, exit 1 (the same)
wire check          two V4 cuts 20 nm apart                                      MISS, V4.S.1-2-3 1 marker, exit 1 (the same)
wire check          GDS without M4; a text file                                  cannot run, exit 2 (the same)
DRC windows         a folder with an empty ``drc/``                              cannot run, no window, exit 2
=================== ============================================================ =========================================================================================

Status
------

Both levels have a routed, finished layout and a full sign-off run, but the top's is of the bank
RTL before any repair. The bank's recorded run is B47, the bank's present RTL with the flow and
settings of commit fd8befd (sign-off with ``--record`` from the same commit: SIGNOFF FAIL, 20 checks
passing, setup at SS missed by 0.7 ps and the IR row, which no longer had a miss under it;
routing, LVS, DRC, slew and clock slew are its misses, now the pending rows; record "Run B47" in
``runs/bank_route_floorplan.rst``). Before it, B46 (the same RTL, commit afae5ec) was signed off
from a checkout of commit d564792 with 20 checks passing, and B43 (the RTL before the claims) on
commit 80199b3 with 21 and SIGNOFF OPEN. The top of the present RTL, T34, was
routed on B43's abstract (the bank's fixed outline), taken through its threshold ECO and finished
on B46's views, and not signed off; its build folder is no longer at hand. The top's latest full run is T30b (sign-off on commit 8f25e13,
record "T30b" in ``runs/top_placement.rst``): T30's route (sign-off on commit 7ab6eaf, record "T30
routed") through a new threshold ECO, on B31's final views; its earlier recorded run was T22, on
B27's views. On T30b, scan shift, the reset simulation and the SLVT share ran (commit 8f25e13),
and the flat timing (from the checkout at commit f182ec8, on T30b's and
B31's sign-off folders); the flat IR drop and the clock report were not run on it, since its wires
are T30's and only cells' thresholds changed, so their T30 rows below are the latest. Of the project's own
checks below, those on T30 ran on commit 7ab6eaf
on T30's and B31's files (the flow's ``6_final`` databases, and ``build/signoff/LEVEL`` of T30's
and B31's sign-off runs), the bank's on B41 at commit 7635e2a and on B31 at commit dba9589, and the older rows on B27 and T22:

=============================================== ===========================================================
Check and input                                 Result
=============================================== ===========================================================
wire check, bank B47, ``6_final.gds``           MISS (exit 1): 21 markers in 5 rules, M2.S.1 5, M3.S.1 4, M4.S.1 1, M4.S.2 8, V4.S.1-2-3 3, each within 0.3 um of one of the router's last markers (script of commit c975a64)
scan shift, bank B47, ``6_final``               pass: 4 chains of 1,847 and 1,848 flops, 7,390 flops shifted (commit fd8befd)
SLVT share, bank B47, ``6_final.v``             8.8 % of 45,661 standard cells (LVT 6.0 %)
scan shift, bank B46, ``6_final``               pass: 4 chains of 1,847 and 1,848 flops, 7,390 flops shifted for 2,104 cycles (checkout of B46, flow of commit afae5ec)
reset simulation, bank (B46, 362f3a9 netlist)   pass: the 7 control outputs known from the end of an 8-cycle reset through 300 cycles after it, RTL and netlist (the same checkout)
SLVT share, bank B46, ``6_final.v``             8.2 % of 45,506 standard cells (LVT 5.6 %)
scan shift, bank B43, ``6_final``               pass: 4 chains of 1,847 and 1,848 flops, 7,390 flops shifted for 2,104 cycles (checkout of B43, flow of commit 7dc52f4)
reset simulation, bank (B43, 323a38c netlist)   pass: the 7 control outputs known from the end of an 8-cycle reset through 300 cycles after it (the same checkout)
SLVT share, bank B43, ``6_final.v``             9.2 % of 46,290 standard cells (LVT 5.6 %)
scan shift, bank B41, ``6_final``               pass: 4 chains of 1,847 and 1,848 flops, 7,389 flops shifted for 2,104 cycles (commit 7635e2a)
reset simulation, bank (B41, 842b211 netlist)   pass: the 7 control outputs known from the end of an 8-cycle reset through 300 cycles after it (commit 7635e2a)
SLVT share, bank B41, sign-off ``final.v``      7.8 % of 46,515 standard cells (LVT 5.8 %, commit 7635e2a)
scan shift, top T30b, ``6_final``, bank models  pass: 20 chains of 44,364 flops shifted for 3,959 cycles, as on T30
reset simulation, top (T30b, f3457f5 netlists)  pass: the 6 control outputs known from the end of an 8-cycle reset through 300 cycles after it
SLVT share, top T30b, flow's ``6_final.v``      10.1 % of 71,541 standard cells (after its threshold ECO's 2,311 swaps; LVT 3.3 %)
scan shift, top T30, ``6_final``, bank models   pass: 20 chains of 44,364 flops shifted for 3,959 cycles, each pattern after exactly its chain's length
reset simulation, top (commit f3457f5 netlists) pass: the 6 control outputs known from the end of an 8-cycle reset through 300 cycles after it
SLVT share, top T30, flow's ``6_final.v``       10.5 % of 71,541 standard cells (after the threshold ECO's 6,730 swaps; LVT 9.9 %)
clock report, top T30, SS and FF                cannot run (exit 2): the flow's SPEF leaves 1 driver without parasitics,
                                                ``max_cap2598/Y``, which drives the open net ``bank_fill_line[380]``
flat timing, T30b on B31, four sessions         MISS in every session (exit 1), see below
flat timing, T30 on B31, four sessions          MISS in every session (exit 1), see below
flat IR drop, T30 on B31                        pass (exit 0) with the check of commit 7ab6eaf, which held both figures to 3 %,
                                                fed at the bump points: top cells VDD 1.771 % and VSS 2.037 %, both at the west
                                                read tracker register file's vias, within the top's 2.5 %; flat at the banks
                                                VDD 1.689 % (vias 1.149 % plus the bank's 0.540 %) and VSS 1.838 % (vias
                                                1.322 % plus 0.516 %), within 3 %. Not run again with the present check.
scan shift, bank B31, ``6_final``               pass: 4 chains of 1,847 flops, 7,388 flops shifted for 2,103 cycles (commit dba9589)
SLVT share, bank B31                            5.6 % of 48,313 standard cells (commit dba9589)
clock report, bank B31, SS                      utilization 61.6 %; insertion 361.3 / 427.6 / 508.1 ps, register skew 146.8 ps; SRAM clock pins 416.1 to 461.5 ps (commit dba9589, flow's SPEF)
scan shift, bank B27, ``6_final``               pass: 4 inverting chains of 1,847 flops, 7,388 flops shifted for 2,103 cycles
scan shift, top T22, ``6_final``, bank models   pass: 20 chains of 44,355 flops shifted for 3,957 cycles, each pattern after exactly its chain's length
SLVT share, bank B27                            6.6 % of 48,836 standard cells
SLVT share, top T22                             5.8 % of 68,168 standard cells
clock report, bank B27, SS and FF               utilization 61.8 %; insertion 312.0 / 403.3 / 467.4 ps at SS, 183.3 / 216.2 / 270.9 ps at FF; SRAM clock pins 436.2 to 457.6 ps at SS
clock report, top T22                           cannot run (exit 2). With the sign-off SPEF, 2,073 drivers such as
                                                ``clkbuf_0_u_crossbar/gated_clk_fill/Y`` read as unannotated: that SPEF writes the
                                                tree builder's flat names with a slash as paths into a unit. With the flow's own
                                                database and SPEF (what the check reads now), 11 drivers: the gate-delay buffers,
                                                named after a unit's gate, hold a slash inside the unit. The flow names them
                                                without one since commit 57015be. Open.
clock report, bank B27, flow's SPEF             the same figures as with the sign-off SPEF (SS)
flat timing, T22 on B27, four sessions          MISS in every session (exit 1), see below
flat IR drop, T22 on B27                        MISS (exit 1), fed over the M9 straps: VDD 3.600 % at the west read tracker
                                                register file's vias (banks' vias 1.566 % plus the bank's 0.247 %), VSS 3.581 % at
                                                the slot table's vias; fed at the bump points: VDD 4.342 %, VSS 4.135 %
                                                (``u_crossbar/cell_3051``), against 3 %
=============================================== ===========================================================

Flat timing of T30b on B31 (``make check-flat``, cores 12 to 14, about 5 minutes a session),
worst slack over both levels with each level's parasitics from its sign-off run:

=============== ==================================== ====================================
Mode, corner    setup                                hold
=============== ==================================== ====================================
func, SS        -192.4 ps (TNS -34.77 ns)            -49.4 ps (TNS -0.38 ns)
func, FF        +32.0 ps                             -69.1 ps (TNS -17.12 ns)
shift, SS       +2,329.5 ps                          -39.7 ps (TNS -0.21 ns)
shift, FF       +2,491.7 ps                          -69.1 ps (TNS -3.47 ns)
=============== ==================================== ====================================

The worst setup path at SS is the one of the top's own sign-off run, ``u_crossbar/ready_high[13]``
into ``u_release_scheduler/g_slot[90].u_gate.u_icg``; the worst hold paths run from ports into the
release scheduler (``rst_n`` into ``east_enable`` at SS, ``sched_data[23]`` at FF). Hold over both
levels is better than the top's own sign-off reads (-102.8 ps at SS, -100.3 ps at FF), which
times the banks by their views against the port budgets. The banks' mean register arrivals at SS
are 1,337.5, 1,327.5, 1,338.7 and 1,352.0 ps (``u_bank0`` to ``u_bank3``), within 24.5 ps of
each other, where T30's differed by 137 ps. The same 5 drivers as on T30 are not or only partly
annotated, and every bank misses its input budgets and its output max budget in every session.

Flat timing (``make check-flat`` on commit 7ab6eaf, cores 12 to 14, about 5 minutes a session),
worst slack over both levels of T30 on B31 with each level's extracted parasitics from their
sign-off runs:

=============== ==================================== ====================================
Mode, corner    setup                                hold
=============== ==================================== ====================================
func, SS        -286.5 ps (TNS -8.56 ns)             -133.4 ps (TNS -6.44 ns)
func, FF        +56.8 ps                             -120.9 ps (TNS -100.16 ns)
shift, SS       +2,403.1 ps                          -131.0 ps (TNS -6.03 ns)
shift, FF       +2,513.3 ps                          -120.9 ps (TNS -26.35 ns)
=============== ==================================== ====================================

In every session 5 drivers are not or only partly annotated: ``max_cap2598/Y``, which drives
T30's open net ``bank_fill_line[380]``, and ``u_bankN/cell_29506/L``, a tie cell of each bank whose
net the bank's extraction leaves without parasitics; the script counts them as a miss. Every bank
misses its input budgets (max and min) and its output max budget in every session, and meets its
output min budget; the reports are ``build/flat/MODE_CORNER.rpt``. The worst setup path at SS runs
from ``u_release_scheduler/grant_select_q[15]`` into ``u_crossbar/bank_rel_valid[0]``, as in the
top's own sign-off run. The four banks' mean register arrivals differ: 1,337.4 ps (``u_bank0``),
1,450.5 ps (``u_bank1``), 1,338.7 ps (``u_bank2``) and 1,474.8 ps (``u_bank3``) at SS, so the east
banks are clocked 112 to 137 ps after the west ones.

The same check on T22 and B27 (earlier record): func SS setup -373.3 ps (TNS -172.5 ns) and hold
-12.7 ps, func FF hold -95.4 ps (TNS -7.63 ns), shift FF hold -95.4 ps; the worst setup path ran
from ``u_bank1/rd_line[123]_reg`` through the crossbar's read multiplexer into
``u_crossbar/line_data_q[123]``.
