# Akola-HSP

Akola-HSP is the coherent host streaming port of an AI accelerator: a snoop-filtered staging cache between a CXL.cache host link (west edge) and the tensor engines' fabric (east edge). It reads lines from the host, keeps them coherent against host snoops while staged, and releases each line to its slot. It is built in ASAP7 for 1.125 GHz (889 ps) as a two-level hierarchy: the top `akola_hsp` and the bank partition `hsp_bank`, placed four times, with 23 SRAM macros.

![routed bank](runs/hsp_bank_final.png)

The routed bank (run B31 in `runs/runs.rst`, M3 to M5 shown): the four data SRAMs in two mirrored pairs on the south edge, the tag SRAM in the south-east corner, and the crossbar pins on the east edge. The routed top of runs T30 and T30b (the same wires) is in `runs/akola_hsp_t30_final.png`, as the finish stage draws it (`flow/scripts/finish.tcl`; earlier: `runs/akola_hsp_final.png`, run T22; `runs/akola_hsp_t24_final.png`, run T24), the placed top in `runs/akola_hsp_place.png`.

**Status: not signed off.** Both levels have been routed to GDS and have a full `signoff run`.

- The bank's recorded run is B37e (sign-off on commit e1ff146 with `--record`; excerpt in `runs/hsp_bank_b37e_signoff.txt`): B37's route (the corner tracks at global route) through the mended threshold ECO. Setup (+13.1 ps at SS) and hold (+1.5 ps at FF) are met in both modes at every corner; port-register skew (33.9 ps at SS against 44.45 ps) and static IR drop (0.245 % on VDD, 0.221 % on VSS against 0.5 %) now pass; clock slew, grid, power, parasitics, equivalence, gate-level simulation, mutants and coverage pass, 21 checks in all. It misses routing (9 router markers, 6 shorts, 7 of them at the M5 strap pairs' via stacks above the second data channel), LVS (4 shorts, no open net), DRC (6 M4 bends at those via stacks) and slew (1 pin, `wire16392/A` at 0.395 ns, a port buffer's net). Its verdict read B31's pending rows (SIGNOFF FAIL on the rows for IR and port skew, which now pass); the rows now name B37e's misses, and no run has read them yet. B31 (commit 05bc63d) was the record before.
- The top's latest full run is T30b (sign-off on commit 8f25e13 with `--record`, which wrote the top's figures to `runs/signoff.csv`; excerpt in `runs/akola_hsp_t30b_signoff.txt`): T30's detailed route with a new threshold ECO that first balances the slices' clocks by making five clock buffers faster, then swaps 2,311 data cells. Setup at SS is -192.4 ps (T30: -286.5 ps), now worst at a clock gate's enable in the release scheduler; setup at TT passes; hold is -102.8 ps at SS and -100.3 ps at FF (T30: -179.8 and -125.0 ps); the banks' `scan_out` in func -86.7 ps (T30: -140.3 ps). Routing, DRC, LVS (63 shorts, one open net) and parasitics are T30's, since no wire changed. Port-register skew at SS is 49.8 ps against 44.45 ps (T30: 108.3 ps) and passes at TT. Lock, size, design, structure, equiv, bench, rtl, coverage, gatesim, mutants, crossings, grid, placement, power, macros, corners, exceptions, constrained, sdc and goals pass (20); routing, drc, lvs, parasitics, ir, electrical and levels are open with their figures in `signoff/pending`. The verdict is SIGNOFF FAIL on two stale pending rows, both for items that now pass: setup at TT (T30's -58.2 ps) and port skew at TT (T30's 84.0 ps); slack and clocks also hold open items, and both rows are removed. T30 itself (commit 7ab6eaf) was SIGNOFF FAIL on two flow faults since fixed.
- Every miss of both levels is in `signoff/pending` with its figure. The top's IR figure from the sign-off command is a `tool:` row: the command hangs each bank's whole current on one node at the bank's centre; the project's flat IR check stands in for it.

The latest work (records "Run B34p" to "Run B40" in `runs/bank_route_floorplan.rst`, the T33 note in `runs/top_placement.rst`):

- Bank, port-register skew: the threshold ECO now balances the port registers on the routed tree by the threshold of their clock cells (`flow/scripts/port_vt_balance.tcl`), since the routed tree moves them against the tree stage's estimate by up to 50 ps, one way or the other with its shape. On B34's routed database (B34p) five clock cells moved and sign-off's port skew went from 58.8 to 27.2 ps at SS, passing at every corner; it passed in every later run too.
- Bank, slew: drivers still over the target after the flavour rounds are sized up into free sites, moved along their row where needed (`flow/scripts/slew_size.tcl`), and the router runs again on the routed database (`vt_eco_route_passes`, sixteen passes; its pass 17 rips up more than the others and left B34r at 80 markers where pass 16 had 37). The nets of a sized cell are routed afresh: in B34r, the first trial, a kept wire left one net open. A fault found in B37: the ECO's rounds looked the timer's names up in the database unescaped, so no register of a bus was ever swapped; two RVT port registers drove four of B37's five slew misses. Fixed in commit 8df9342.
- Bank record: B37e (B37's route through the mended threshold ECO) replaces B31: slack, port skew and IR pass, and routing (9 markers against 62), LVS (4 shorts against 10), DRC (6 M4 bends) and slew (1 pin against 5) are its misses.
- Bank, routing: the router's restart on the routed database takes markers off by itself (B34r: 107 to 37 in sixteen passes; B37: 44 to 8; B37e: 44 to 9). Fewer global-route tracks at the data SRAMs' top corners (B37) cleared the corners, where every earlier run had left most of its last markers, and moved them into the band above; there, 82 to 86 % of the markers stood within 1 um of an M5 strap pair, whose via stacks drop onto every rail 0.54 um apart. Thinning those stacks to every other rail over the band (`flow/scripts/pdn_thin.tcl`) took the router's own result from 106 markers (B34) to 24 (B40, thinning alone, all but one at the untreated corners) and 10 (B39, thinning and the corner tracks). Neither is signed off: the thinning of that time left each removed stack's M3 pad behind, which sign-off's grid check found cut off (265 on each net, so IR could not run in B39), and on B40 the router's restart stopped on `DRT-1231` (a scan-enable pin without an access point, also on the unchanged database; cause unknown). The thinning now removes the pads too, and the floorplan stage's `check_power_grid` passes on it; no run has it yet, and the bank's settings do not set it.
- Top: T33's worst setup paths at global route fail on 303 to 319 ps of skew between the slices' clock trees, not on their data (808 to 810 ps); one clock crossing over a bank column is a single BUFx12 stage of 287 ps, balanced by seven delay buffers on the tree stage's estimate. The top's next step is its clock distribution across the bank columns, before another full run.

Where the figures come from (README at the commit that carries this sentence and after): B34p was made by the threshold ECO of commit d1e2730 and B34r by that of b1ccbe0 on B34's routed database; B37 by the route scripts of 5499871 with the corner tracks set in its checkout and the threshold ECO of 0a5af3d on B34's tree-stage database; B39 and B40 by commits 5419f22 and 78b122e (settings in their checkouts) on the same database with the via thinning applied to it, B39's threshold ECO by aab59aa (no sizing, no rerun); B37e by commit e1ff146 on B37's detailed route. B37e's sign-off is the bank's record: its layout is B31's placement (the netlist of ecb2cb9), B34's tree stage (commit 26ef611), global and detailed route by the scripts of 5499871 with the corner tracks that the bank's settings now set, and the threshold ECO, finish and views of e1ff146; its sign-off read e1ff146. The other runs of this round are not the record. B32 and B32v were made by commits 25028b9 to 0e714f5 on B31's threshold ECO, B33 by commit 4f69cda, B34 by commit 26ef611 and B36 by 691522f (fifteen router passes set in its checkout) from B31's placement, B34k by 86d2026 (keep-outs set in its own checkout) on B34's global route, B35 by 26ef611 with a second window set in its own checkout; their sign-off runs are not the record. Probe T33 was made by commit 5b0cba1 with the slot table's two settings in its checkout, on T30's netlist and B31's views; the count in front of the slot table on T30b by `scripts/regfile_front.tcl` of that commit. The bank's layout B31 was built from the bank RTL and netlist of commit ecb2cb9 (B29's synthesis and floorplan), placed, clock-tree built and routed by the stage scripts of commit 1bb2a95, its threshold ECO, finish and views by commit 05bc63d; its recorded sign-off run read commit 05bc63d. The top's layout T30 was built from the RTL of commit f3457f5 (44,657 cells at synthesis) by the stage scripts of commit 7b83087 with the spine's widths that the flow sets since b2b7576 (floorplan to global route), dc0b321 (detailed route and threshold ECO) and 608c424 (finish), on B31's final views with the abstract of d5fe476; its sign-off run read commit 7ab6eaf. T30b is T30's detailed route taken through the threshold ECO of commit 23f1bd4 (its second session and the finish by 8f25e13); its sign-off run read commit 8f25e13. The top's earlier recorded run T22 (commit 613953d) and the probes T28 to T29 are described in `runs/top_placement.rst`. The flat IR figures were made by the check of commit a78a3cc on T22's recorded run and on the grid probe; the flat timing and the project's other checks name their runs in `doc/signoff.rst`. Other figures name their runs in `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, func at SS | 889 ps | bank B37e routed, sign-off extraction: +13.1 ps (every endpoint met; -30.6 ps before the threshold ECO by the flow's extraction; B31: +10.3 ps); top T30b routed, sign-off: -192.4 ps (1,184 endpoints, 32.0 ns in all; worst a clock gate's enable in the release scheduler), met at TT; the banks' `scan_out` into the top's `scan_out` in func -86.7 ps (T30: -286.5 ps, -58.2 ps at TT, -140.3 ps); top T22 (earlier record) -425.3 ps; flat across both levels (T22 on B27) -373.3 ps | `signoff run` on each level (B37e, T30b) |
| Hold at SS, TT and FF | 0 ps | bank B37e: +1.5 ps at FF, met in both modes at every corner (B31: +0.8 ps); top T30b: -102.8 ps at SS, -102.1 ps at TT, -100.3 ps at FF (1,051 endpoints, 18.3 ns in all), all worst from `sched_valid` into `u_release_scheduler/config_valid` (T30: -179.8, -149.1 and -125.0 ps); flat (T22 on B27) -95.4 ps at FF | `signoff run` on each level (B37e, T30b) |
| Fill lines per cycle, sustained workload | at least 0.875 | 0.99 | bench `workload` |
| Release lines per cycle, sustained workload | at least 0.875 | 0.94 | bench `workload` |
| Snoop latency, worst bank | at most 11 | 9 in every bank | bench `latency`, `make bank-latency` |
| Release latency, worst bank | at most 10 | 8 in every bank | bench `latency`, `make bank-latency` |
| Latency spread across banks | 0 | 0 and 0 | bench `latency` |
| Bank cells | ceiling 48,000 (planned 24,000) | 32,073 at synthesis, HOLD_DEPTH 8 (B29's netlist, which B31 uses) | `signoff run` size (B31), runs/bank_hold_depth.rst |
| Top's own cells | size bar 1.5 x 30,000 at synthesis | 44,657 cell instances in the synthesized netlist of commit f3457f5, about 340 under the bar (T22's netlist: 41,999 by the same count, 41,985 by sign-off's size check; planned 15,000) | synthesis of run T29 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 and 18 (commit f3457f5, the same survivors as before), bank 27 and 18 (B27's run on commit 64a0af3) and passing in B31's run | `signoff run` on each level |
| Coverage | 90% lines and branches | top 96.4% and 94.4% (commit f3457f5); bank 99.6% and 99.5% with its bank-pin bench, 88.0% branches with the top's bench alone | `signoff run` on each level |
| SLVT share | at most 28% per level | bank 5.6% of 48,313 standard cells (B31); top 10.1% of 71,541 cells (T30b after its threshold ECO; T30 10.5%, T22 5.8%) | `make check-slvt` (T30b: its script on the flow's final netlist) |
| Clock at the bank's registers | port-register skew at most 5% of the period | B37e: 33.9 ps at SS, 26.5 ps at TT, 24.8 ps at FF, after the threshold ECO balanced the port registers on the routed tree (B31: 54.3 ps at SS); clock slew met | `signoff run` on the bank (B37e) |
| Static IR drop | 3% (0.5% bank, 2.5% top) | bank B37e 0.245% on VDD and 0.221% on VSS (1.72 mV), inside 0.5% (B31: 0.540% at the first data SRAM's clock buffer, mended since B33); top T30: flat with the banks' currents over their vias and fed at the bump points (`make check-ir`): VDD 1.771%, VSS 2.037%, both at the west read tracker's register file vias, inside 3% (T22 on the sparser grid: 4.34% and 4.14%); the sign-off command's own top run reads VSS within the top's share and VDD 3.53% at a bank's centre node, where it hangs the bank's whole current (a `tool:` row, see Open) | `signoff run` on each level, `make check-ir` |
| Bank power | none | 57.8 mW on the top's workload (typical Liberty only for the SRAMs; B31: 58.1 mW) | `signoff run` on the bank (B37e) |
| Bank outline | near-square at 54% starting utilization | 149.96 x 150.12 um core, 53.9% with the scan netlist | `make check-floorplan-hsp_bank` |
| Top outline | 1.6:1, channels at most 12 um | 526.2 x 328.9 um die on the 154.3 um bank | run T11 |

## Closed and open

Closed:

- Specification, interface and design review (`doc/`), with every review finding covered by a named run or model. Finding V1 is decided: the hold queue stays and is covered at the bank's pins.
- Two Murphi models (`make model`): ten of eleven planted faults are caught. The one survivor, the hold-queue match correction, is redundant under the set interlock.
- RTL of both levels, the testbench with twelve runs and the reference model. The bench passes with every figure inside its bound, and coverage and mutants pass at both levels; `.ci/run` passed in a fresh clone with an empty HOME on commit a9d43c3 (97 minutes on one core, beside the flow runs; on 8f0c9e1 in 12.5 minutes on seven cores; the commits after a9d43c3 change the threshold ECO and the slew sizing, which CI does not run, the bank's global-route and threshold-ECO settings, records and documents); on 4937328 it failed, rightly, on a func SDC that held the scan ports to a full period (reverted).
- RTL freeze at commit 64a0af3, with one change after it, called for by T27's global-route report: the east output stage of `hsp_line_out` (two output registers presented in turn, and the output multiplexer in eight slices with a copy of the pointer each, commits 85a25c4 and f3457f5; record "RTL change after freeze" in `runs/top_placement.rst`). The earlier changes were called for by runs and tests: the units' assertions are armed only after the minimum reset length (the last one, `hsp_data_array`, after the top's gate-level simulation failed on it), queue entries are written whenever an entry arrives at the write pointer (gate enables), and the crossbar's slot fields are split by a generate loop (Icarus). From here an RTL change needs a reason from a report, a review or a failing test.
- Scan: four chains in each bank and four of the top's own, stitched in band order. The scan shift simulation passes through the four chains of B31's final netlist (7,388 flops; B27's too) and through all 20 chains of the top's final netlist with the banks' chain models (44,364 flops, runs T30 and T30b; 44,355 in T22).
- The bank's route (runs B20 to B31): detailed-route markers from 816 (B22) to 34 (B27) and 62 (B31, with the read registers 10 um in from the crossbar edge).
- The bank's recorded sign-off run (B37e, commit e1ff146): lock, size, placement, structure, design, grid, equiv, crossings, parasitics, corners, slack (setup and hold in both modes at every corner), clocks (port skew at every corner), IR, power, macros, rtl, exceptions, constrained, sdc, gatesim, coverage, bench and mutants pass; routing, LVS, DRC and slew are the misses on the pending list.
- The top's sign-off run on T30b (commit 8f25e13): see the status above; every miss stands on the pending list with T30b's figure, and the one stale row (setup at TT) is removed. The run on T30 (commit 7ab6eaf): lock, size, design, structure, equiv, bench, rtl, coverage, gatesim, mutants, crossings, grid, placement, power and corners pass, every other miss stands on the pending list with T30's figure; `macros` failed on the flow's own fault, fixed since (see Open). The earlier recorded run T22 (commit 613953d) was SIGNOFF OPEN with 20 checks passing.
- The top's detailed route converges: T30's five passes went from 46,908 to 3,268 markers, with the 60 um spine, the bank abstract's pin column cleaned, the register files on the M4 tracks, and the abstract read again by master swap, which keeps the module hierarchy.
- The top's clock tree: slice roots (T21), split gates in the gate-delay step and at their band's centroid (T22: mean insertion 1.02 ns against 1.39, -174.7 ps setup and -20.4 ps hold after the tree against -426.2 and -84.2), and the banks' port registers balanced to the top's mean arrival (probe T23: within 17.9 ps, -101.4 ps after the tree).
- The top's pin access to the banks: an unbloated abstract with each pin's own metal in its port (B27's views), and the banks moved onto the top's M4 tracks before routing, after the first routing try stopped on 26 west-bank pins (DRT-0255, record T22).
- Own checks (`doc/verification.rst`, `doc/signoff.rst`), each seen to fail on a bad input: scan shift, SLVT share, clock insertion and skew, four-state reset simulation, per-bank latency, scan link length in the floorplan check, flat timing and flat IR drop (now with each bank's current spread over its supply vias, `scripts/flat_ir.tcl`).

Open (every miss of the bank's run is in `signoff/pending` with its figure; so is every miss of the top's run):

- Top routing (T30): five router passes left 3,268 markers (46,908 after the first), 3,033 of them in the 25 um square in front of the slot table's pin edge (208 pins on 33.6 um, facing the mouth of the channel between the east banks) and 116 in the spine; the file's new place (probe T33, above) took that square from 4,293 markers to 380 after the second pass, but no top run has been routed to the end with it; sign-off traces 63 LVS shorts (VDD to VSS among them) and one open net, `bank_fill_line[380]` between `u_bank2` and `u_bank3` at the west banks' crossbar edge (the bit that T22 left open), which also leaves one net without parasitics; 13 of 16 DRC rules fail on the windows drawn, most in front of the slot table and M5 bends beside the west banks. The route is bounded to five passes so that a top run fits in a working session; after the second pass each took 5 to 8 minutes. Earlier runs: T22 (the earlier record, one pass: 61,551 markers, 2,713 shorts, 2 opens) and T24 (two passes, 13,176 markers, most in the 40 um spine's middle).
- Top timing (T30b, sign-off): setup -192.4 ps at SS (1,184 endpoints, TNS 32.0 ns), worst from `u_crossbar/ready_high[13]` into a clock gate's enable in the release scheduler (`g_slot[90].u_gate.u_icg/ENA`); the threshold ECO's rounds stopped gaining at -192.4 ps from their seventh on, and why was not examined. Setup at TT is met. The banks' `scan_out` into the top's `scan_out` in func: -86.7 ps against the quarter-period bound of the scan ports. Hold -102.8 ps at SS and -100.3 ps at FF (1,051 endpoints), worst from `sched_valid` into `u_release_scheduler/config_valid`, a register of the east slice's ungated branch; the global-route stage's endpoint fix held such endpoints short by their setup slack, and no stage after routing adds cells. Slew: 1,549 pins over 320 ps at SS, worst the output stage's clock-gate scan-enable pins (1.17 ns): the tree stage copies each wide clock gate up to nine times and hangs every copy's scan-enable on the original gate's net (47 pins over 297 um on one `BUFx2` in T30), after the last design repair; one pin over the capacitance limit (`u_crossbar/cell_4517/Y`, 55.8 fF). The tree stage builds the slices on estimates that the routed tree does not keep (east slice 153 ps late on T30's routed tree); the threshold ECO now makes up for it after routing. The top's tree-stage hold repair is erratic from run to run (5,958 buffers in T29, 89 in T30), which is not understood. Earlier figures by run are in `runs/top_placement.rst`.
- IR drop, top: the sign-off command's top run hangs each bank's whole current on one node at the bank's centre, and its VDD figure is that node (T30: 3.53% at `u_bank2`'s centre, fed at the bump points; T22: 6.22%), so `drop/VDD` stands in `signoff/pending` as a `tool:` row, tried again with signoff 1.6d on T30, and `make check-ir` stands in for it. That check spreads each bank's current over the vias on its supply pins by the bank's own power map and each register file's over its pin vias. On T30, with the twice denser core grid (M5 every 2.7 um, M6 and M7 every 5.4 um a rail), it passes fed at the bump points: VDD 1.771% and VSS 2.037% against 3%, worst at the west read tracker's register file vias (T22 on the sparser grid: 4.34% and 4.14%). The drop inside a register file is not modelled.
- Flat timing (`make check-flat`) of T30b on B31 misses in every session: setup -192.4 ps at SS, hold -49.4 ps at SS and -69.1 ps at FF (the top's own sign-off, which times the banks by their views against the budgets, reads -102.8 and -100.3 ps), every bank's input budgets and output max budget, and 5 drivers without parasitics (the open net's and a tie cell's net in each bank). The four banks' mean register arrivals now lie within 24.5 ps (T30: 137 ps). The top's clock report (`make check-clocks`) cannot run on T30 or T30b: the open net's driver has no parasitics in the flow's SPEF. The flat IR check was not run on T30b; its wires are T30's. Scan shift (20 chains, 44,364 flops) and the four-state reset simulation pass on T30b's netlist.
- Bank routing (B37e): 9 router markers (6 shorts), 7 at the M5 strap pairs' via stacks above the second data channel (x = 79.2 to 84.9 um, y = 109 to 128 um) and 2 at the last data SRAM's west edge; sign-off traces 4 LVS shorts and no open net, and DRC finds 6 M4 bends at the same via stacks. The corners that held most earlier markers are clear with the corner tracks (B37). Thinning the via stacks took the router to 10 markers in B39, but the thinning of that time left pads cut off and has no signed-off run yet (above); the router's restart on the thinned layouts stopped on `DRT-1231`, whose cause is not known.
- Bank timing and power (B37e): setup and hold are met at sign-off, setup by 13.1 ps only after the threshold ECO (-30.6 ps routed, by the flow's extraction), hold by 1.5 ps at FF. One slew pin misses at every corner: the net of the port buffer `input13614`, which the ECO sized to BUFx4 and moved 4 um, is still too long for one stage and needs a repeater, which no stage after routing adds. The port balance can only speed late registers (the tree has no flavour slower than RVT); 60 registers stand 20 to 34 ps early.
- The top's own logic is 44,657 cell instances at synthesis against a plan of 15,000, about 340 under the size bar of 45,000, since the output registers' change added about 2,650.
- With the top's bench alone the bank's branch coverage is 88.0%, because the hold queue cannot be reached from the top's ports under the specified link order. Surviving mutants and their reasons are listed in `doc/verification.rst`.
- `make finish-hsp_bank` in a build folder made by other stage scripts redoes every stage whose inputs' content changed, so runs were continued by their stage commands (records B24, T22). A failed global route leaves its database behind, and make then takes it as up to date (record B24).
- T30's `macros` check failed on the old bank abstract that the master swap had left in the database; finishing now destroys such an unused master (commit 06aa784), and `macros` passes in T30b's full run (11 of 11 items).
- The ECO round (`flow/scripts/eco.tcl`, which adds cells after routing) is in neither level's flow. On the bank (B32) a route over the kept wires stopped twice on scan-enable pins without access points (`DRT-1231`) and converged slowly (1,044 markers after eight passes); routing every net again after a fresh global route converged (71 markers) but undid the round's timing repair (-74.8 ps setup, -26.6 ps hold at FF). On the top (T30c) the round was stopped in its first router pass for the same reason. Hold at the top's east-slice ports and the slew of the split gates' scan-enable pins therefore still need repair before routing: the tree stage now runs design repair for the latter; the former needs the slices balanced at every corner (a trunk across the east bank column that is not mostly wire).
- Run T31 (rows cut 8 um in front of the register files' pins) routed worse than T30 (7,191 markers against 3,268) and was not finished; the cut is taken back.
- `make signoff` and `make handoff` have not been run end to end from a clean checkout.
- No locked limit was found to misstate the requirements.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the top-level testbench; `tb/macros/` models of the SRAMs and register files |
| `model/` | Python reference model; `model/murphi/` the protocol models |
| `tests/cases/` | directed cases generated by the reference model |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD stage scripts (`flow/scripts/`) and each level's floorplan and grid (`flow/hsp_bank/`, `flow/akola_hsp/`) |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | the specification (start at `doc/specification.rst`) |
| `runs/` | run table, run records, report excerpts and pictures |

## Tools

The flow uses the installed Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the ORFS ASAP7 platform in `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project needs and does not contain; only its SIGNOFF PASS counts as signed off. `make model` needs the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the bank through placement, the floorplan check, and `signoff run --early` on both levels |
| `make checks` | the reset and scan simulations and the per-bank latency check |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make place-hsp_bank`, `make place-akola_hsp` | synthesis, floorplan and placement of a level; `cts-`, `global_route-`, `route-`, `finish-` and `abstract-` go on from there |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` is where every result goes. Set `NUM_THREADS` to change the thread count of the flow (4 by default).
