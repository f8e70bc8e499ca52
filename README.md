# Akola-HSP

Akola-HSP is the coherent host streaming port of an AI accelerator: a snoop-filtered staging cache between a CXL.cache host link (west edge) and the tensor engines' fabric (east edge). It reads lines from the host, keeps them coherent against host snoops while staged, and releases each line to its slot. It is built in ASAP7 for 1.125 GHz (889 ps) as a two-level hierarchy: the top `akola_hsp` and the bank partition `hsp_bank`, placed four times, with 23 SRAM macros.

![routed bank](runs/hsp_bank_b43_final.png)

The routed bank of run B43, the bank's present RTL (`runs/runs.rst`, M3 to M5 shown, as the finish stage draws it; B41's is `runs/hsp_bank_final.png`): the four data SRAMs in two mirrored pairs on the south edge, the tag SRAM in the south-east corner, and the crossbar pins on the east edge. The routed top of runs T30 and T30b is in `runs/akola_hsp_t30_final.png`, the placed top in `runs/akola_hsp_place.png`.

**Status: not signed off.** Neither level has a SIGNOFF PASS. The sign-off figures below come from B43's sign-off (the bank's present RTL, flow and settings of commit 7dc52f4), B41's on commit 5782864 (the bank before the last repair) and T30b's on commit 8f25e13 (the top, on banks before any repair). The top of the present RTL (T34) has no sign-off yet. The bench, coverage and mutant figures come from the CI runs on e0a0aac, d9a21bb and 03f3b41, which gave the same figures. This README is at the commit that carries it.

- The bank's tag port was repaired once more (commit 323a38c). A refetch won every contest against a lookup, so while the host's SnpInvs recalled a bank's lines as fast as they were refetched, a lookup of that bank never entered, and then the schedule port stopped. A refetch that wins over a waiting lookup now gives way to it at the next contest, as a snoop already did. The top bench's `storm` run has a new scenario, "lookup under refetches": it fails on b759e46 (17 FETCHes never read) and passes on 323a38c (all read within 42 edges). The bank chapter's Tag port section states both yield flags. Bench, coverage and mutants pass at both levels with the workload's figures unchanged.
- The three bank repairs before it (commit 842b211: the release check, the snoop's yield flag, held-snoop order) are in B41's layout as well. The bank with all four repairs was laid out in B43:
  - B42 used B41's settings. Its global route stopped at the route gate, and three more placements of the same netlist overflowed global routing on 112 to 377 edges (B41: 77).
  - B43 holds the registers at B41's places (`register_seed_file`, `flow/hsp_bank/registers.places`) and thins the strap pairs' via stacks over the band above the second data channel (`pdn_via_thinning`). It passed the gate at -3.0 ps setup and +15.0 ps hold, with 132 overflowed edges, and was routed, taken through the threshold ECO (swaps only), finished, given its views and signed off with `--record`: SIGNOFF FAIL with 20 checks passing; with its misses on the pending list (commit 80199b3), a second run gave SIGNOFF OPEN with 21. Setup (+12.0 ps at SS) and port-register skew (41.1 ps) pass. IR fails at 0.777 % on VDD (B41: 0.257 %), at the south edge of the thinned region, and hold in shift at FF fails by 2.9 ps on one scan link. Routing (138 violations), LVS (18 shorts), DRC (10), slew (6 pins) and clock slew at TT (179.0 ps) miss. B43 is not better than B41, and neither reaches B37e's figures. Record: "Runs B42 and B43" in `runs/bank_route_floorplan.rst`, excerpt in `runs/hsp_bank_b43_signoff.txt`.
  - B44 (commit d8c3dbb) takes the thinning to x = 110 um and starts it at y = 92 um, for B43's markers east of it and its IR miss at its south edge. Its global route overflowed 98 edges before repair (B43: 132), and the session ended during its repair rounds.
- The top with the present RTL (T34) was taken to global route on B41's routed views: -198.5 ps setup and -84.9 ps hold after repair, 48 overflowed edges. Its detailed route has to read the routed bank's abstract (`REFRESH_BLOCK_VIEWS=1`), and none of that has run. The worst paths are T30's and T33's: data and clock wires across the bank columns, which no stage can repeat (record T34 in `runs/top_placement.rst`). The latest top sign-off is still T30b's, on the bank RTL before any repair.
- The threshold ECO's rerun of the router now retries when the router stops with `DRT-1231`, after destroying the wires of the named cell's nets. On B41's route the retry gets past the stop, but sixteen passes left 370 markers against the 128 it started from, so the bank's runs take the ECO without the rerun (`VT_ECO_ROUTE_PASSES=0`).
- Hand-off: the bank's Liberty views carry a setup arc on `scan_en` (B41's SS view: all 666 inputs), and `make handoff` ships stand-alone SDC files written from the final database (`flow/scripts/handoff_sdc.tcl`). The functional SS file written from B41 gave the flow's +10.06 ps with the sign-off installation hidden. `make handoff` has not been run end to end, and no top view has been written from a top on the repaired bank.
- The flat IR check that stands in for the top's waived IR item holds the top's own grid to 2.5 % and the flat drop at the banks to 3 %. It has not been run on a top layout of the repaired bank, since none is routed.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, func at SS | 889 ps | bank B43 routed, sign-off extraction: +12.0 ps, met in both modes at every corner (-52.8 ps routed, before the threshold ECO, by the flow's extraction; B41 +10.1 ps); top T30b (banks before the repair, B31's views), sign-off: -192.4 ps (1,184 endpoints, 32.0 ns in all; worst a clock gate's enable in the release scheduler), met at TT; the banks' `scan_out` into the top's `scan_out` in func -86.7 ps | `signoff run` on each level (B41, T30b) |
| Hold at SS, TT and FF | 0 ps | bank B43: func +4.9 ps at FF, met at every corner; shift -2.9 ps at FF on one scan link (`scan_in[0]` into `fill_line_in[0]_reg/SI`); B41 met both modes (+7.0 ps); top T30b: -102.8 ps at SS, -102.1 ps at TT, -100.3 ps at FF (1,051 endpoints, 18.3 ns in all), all worst from `sched_valid` into `u_release_scheduler/config_valid` | `signoff run` on each level (B41, T30b) |
| Fill lines per cycle, sustained workload | at least 0.875 | 0.998 (0.99 before the bank's repair) | bench `workload` (CI run on e0a0aac) |
| Release lines per cycle, sustained workload | at least 0.875 | 0.968 (0.94 before the bank's repair) | bench `workload` (CI run on e0a0aac) |
| Snoop latency, worst bank | at most 11 | 9 in every bank | bench `latency`, `make bank-latency` |
| Release latency, worst bank | at most 10 | 8 in every bank | bench `latency`, `make bank-latency` |
| Latency spread across banks | 0 | 0 and 0 | bench `latency` |
| Bank cells | ceiling 48,000 (planned 24,000) | 32,373 at synthesis with all four tag port repairs, HOLD_DEPTH 8 (B42 and B43; B41 32,485, 32,073 before the repairs) | synthesis of B43, `signoff run` size (B41) |
| Top's own cells | size bar 1.5 x 30,000 at synthesis | 44,657 cell instances in the synthesized netlist of commit f3457f5, about 340 under the bar (planned 15,000) | synthesis of run T29 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 and 18 (CI run on e0a0aac); bank 30 and 20 with its bank-pin bench (commit 70ec591), 26 and 17 with the top's bench alone | `signoff run --only ...,coverage,mutants` on each level |
| Coverage | 90% lines and branches | top 96.4% and 94.5% (CI run on e0a0aac); bank 99.6% and 99.5% with its bank-pin bench, 92.8% and 88.3% with the top's bench alone | `signoff run` on each level |
| SLVT share | at most 28% per level | bank B43 9.2% of 46,290 standard cells, B41 7.8% of 46,515 (`scripts/slvt_share.py` on its sign-off netlist); top 10.1% of 71,541 cells (T30b) | `scripts/slvt_share.py` on each level's final netlist |
| Clock at the bank's registers | port-register skew at most 5% of the period | B43: 41.1 ps, after the threshold ECO balanced the port registers on the routed tree (B41: 36.1 ps at SS); clock slew missed at TT (B43 179.0 ps at 29 pins, B41 159.1 ps at 9, against 60 ps) | `signoff run` on the bank (B43, B41) |
| Static IR drop | 3% (0.5% bank, 2.5% top) | bank B43 0.777 % on VDD and 0.582 % on VSS against 0.5%, missed at the south edge of its via thinning (B41, without thinning: 0.255 % and 0.257 %); top T30 (fed at the bump points, `make check-ir` of commit 7ab6eaf): the top's own grid VDD 1.771% and VSS 2.037% (its cells, worst at the west read tracker's register file vias; the banks' vias 1.149% and 1.322%) against the top's 2.5%, and flat at the banks VDD 1.689% (vias plus B31's own 0.540%) and VSS 1.838% (1.322% plus 0.516%) against 3%; the present check, which judges the two against those two limits, has not been run on a top layout; the sign-off command's own top run reads VSS within the top's share and VDD 3.53% at a bank's centre node, where it hangs the bank's whole current (a `tool:` row) | `signoff run` on each level, `make check-ir` |
| Bank power | none | B43 57.3 mW (B41 57.6 mW) on the top's workload (typical Liberty only for the SRAMs) | `signoff run` on the bank (B41) |
| Bank outline | near-square at 54% starting utilization | 149.96 x 150.12 um core, 54% at floorplan (B41) | `make check-floorplan-hsp_bank` |
| Top outline | 1.6:1, channels at most 12 um | 526.2 x 328.9 um die on the 154.3 um bank | run T11 |

## Closed and open

Closed:

- Specification, interface and design review (`doc/`), with every review finding covered by a named run or model. Finding V1 is decided: the hold queue stays and is covered at the bank's pins.
- Two Murphi models (`make model`): ten of eleven planted faults are caught. The one survivor, the hold-queue match correction, is redundant under the set interlock.
- RTL of both levels, with the tag port's second yield flag (commit 323a38c) and its test, the testbench with twelve runs, the bank-pin bench with five (`holds`, `refetch`, `order`, `marks`, `picker`) and the reference model. The benches pass with every figure inside its bound; coverage and mutants pass at both levels, and every mutant of the bank's draw is caught. `.ci/run` passed in a fresh clone with an empty HOME on commit 03f3b41 (22.9 minutes on three cores, beside a layout run; on d9a21bb 31.4 minutes on two, on e0a0aac 16.6 minutes on four); the commits after it change only records and this README.
- RTL freeze at commit 64a0af3, with two changes after it, each called for by a report or a failing test: the east output stage of `hsp_line_out` (commits 85a25c4 and f3457f5, record "RTL change after freeze" in `runs/top_placement.rst`), and the bank repairs of commit 842b211 (record "Run B41" in `runs/bank_route_floorplan.rst`).
- Scan: four chains in each bank and four of the top's own, stitched in band order. The scan shift simulation passes through the four chains of B41's final netlist (7,389 flops, 2,104 cycles), and the four-state reset simulation passes on B41's RTL and synthesized netlist. The scan shift simulation passed through all 20 chains of T30b's netlist with the banks' chain models (44,364 flops).
- The bank's sign-off run B43 (the present RTL; flow and settings of commit 7dc52f4; SIGNOFF OPEN with its pending rows on commit 80199b3, 21 checks): lock, placement, size, design, structure, grid, equiv, parasitics, corners, crossings, coverage, bench, macros, power, rtl, gatesim, mutants, exceptions, constrained, sdc and record pass; routing, IR, DRC, LVS, shift hold, slew and clock slew are the misses on the pending list.
- The bank's sign-off run B41 (the RTL before the last repair; commit 5782864; SIGNOFF OPEN on 7635e2a, 23 checks with `record`): lock, placement, size, design, structure, grid, equiv, parasitics, corners, slack (setup and hold in both modes at every corner), crossings, coverage, bench, macros, power, rtl, gatesim, IR, mutants (30 of 30 and 20 of 20), exceptions, constrained and sdc pass; routing, DRC, LVS, slew and clock slew are the misses on the pending list.
- The top's sign-off run on T30b (commit 8f25e13): 20 checks pass; every miss stands on the pending list with T30b's figure.
- Hand-off views: the bank's Liberty views carry a setup and a hold arc on every input, `scan_en` included (B41's SS view: all 666 inputs), and the hand-off SDC files stand alone.
- Own checks (`doc/verification.rst`, `doc/signoff.rst`), each seen to fail on a bad input: scan shift, SLVT share, clock insertion and skew, four-state reset simulation, per-bank latency, scan link length in the floorplan check, flat timing and flat IR drop (the top's grid against the top's 2.5 %, the flat drop against 3 %).

Open (every miss of B43's sign-off and of T30b's is in `signoff/pending` with its figure):

- Bank with all four tag port repairs (B43, whose misses now stand in `signoff/pending`): IR 0.777 % on VDD and 0.582 % on VSS against 0.5 %, at the south edge of the thinned via stacks; hold in shift at FF -2.9 ps on one scan link; routing 138 violations, 71 of the router's last 136 markers at the strap pairs at x = 100.9 and 106.3 um just east of the thinning; LVS 18 shorts (VDD to VSS among them); DRC 10 markers; slew 6 pins at SS (0.398 ns); clock slew at TT 179.0 ps. The bank's layout must come back at least to B37e's figures (routing 9, LVS 4 shorts, DRC 6, slew 1 pin, no clock slew miss), and no run of the present RTL has. Four placements of this netlist, and B41's of the RTL before the last repair, all left the router's markers and global route's overflow in the band above the second data channel and at the last data SRAM's top corner (x = 80 to 110 um, y = 40 to 140 um).
- Bank (B41, the RTL before the last repair; its rows were replaced by B43's): routing 133 violations (69 shorts), 60 at the M5 strap pairs' via stacks above the second data channel and 67 at the last data SRAM's top corner and west edge; LVS 22 shorts (VDD to VSS among them) at those markers; DRC 20 markers in three M4 rules at the via stacks; slew 2 pins at SS (`release_commit_line[489]_reg/D`, 0.362 ns); clock slew at TT, 159.1 ps at `release_commit_line[308]_reg/CLK`, on a leaf whose net the router left shorted to the supplies and the SRAM. Its threshold ECO made threshold swaps only (`VT_ECO_ROUTE_PASSES=0`), since the rerun stopped on `DRT-1231`. The single tie cell's net reaches the tag SRAM's 104 constant write-data pins and two constant ports unbuffered (8.1 ns in the flow's slew report); sign-off does not judge it.
- The threshold ECO's rerun of the router: the retry on `DRT-1231` gets past the stop, whose cause inside the router is not known, but on B41's route the rerun's first pass rerouted the block (731 markers) and sixteen passes ended at 370, so a slew miss that needs a larger driver stays open on routes like B41's.
- Top, not signed off on the repaired bank. T34 (the present RTL, on B41's routed views) stands at global route; its detailed route waits for a routed bank with all four repairs. T30b's sign-off figures stand for a top whose banks have the RTL before any repair: routing (3,268 router markers, most in front of the slot table; probe T33 moved the file and left 380 there after two passes, and T34 has that place); LVS (63 shorts and the open net `bank_fill_line[380]`), DRC and parasitics; setup -192.4 ps at SS, hold about -100 ps at every corner, traced to long clock and data wires across the bank columns (T33 and T34 in `runs/top_placement.rst`: a single `BUFx12` clock stage of 287 ps across a column, and in T34 a `BUFx10` data stage of 335.9 ps); the banks' `scan_out` in func -86.7 ps; port-register skew at SS and FF; clock slew at TT; slew at 1,549 pins, led by the split clock gates' scan-enable pins; levels (no bank run has passed).
- IR drop, top: the sign-off command's top run hangs each bank's whole current on one node at the bank's centre (T30: 3.53% on VDD at `u_bank2`'s centre), so `drop/VDD` stands in `signoff/pending` as a `tool:` row and `make check-ir` stands in for it. The drop inside a register file is not modelled.
- Flat timing (`make check-flat`) of T30b on B31 misses in every session (setup -192.4 ps, hold -69.1 ps at FF, bank budgets), and the top's clock report cannot run on T30b (the open net's driver has no parasitics).
- The top's own logic is 44,657 cell instances at synthesis against a plan of 15,000, about 340 under the size bar.
- With the top's bench alone the bank's branch coverage is 88.3%, under the 90% that binds at a release, because the hold queue cannot be reached from the top's ports under the specified link order.
- The ECO round after routing (`flow/scripts/eco.tcl`) converged on neither level (B32, T30c) and is in neither flow; no stage after routing adds cells, so a slew miss that needs a repeater stays open.
- Thinning the strap pairs' via stacks took the bank's router to 10 markers on B34's placement (B39) but has no signed-off run; the bank's settings set it from B43 on.
- `make signoff` and `make handoff` have not been run end to end from a clean checkout.
- No locked limit was found to misstate the requirements.

## Scripts kept for earlier layouts

These scripts are in the tree but in neither level's flow or CI; the commit named is the one at which each was last run.

| Script | What it did | Last run |
|---|---|---|
| `flow/scripts/eco.tcl`, `flow/scripts/extract.tcl` | ECO round after routing (make stage `5_3_eco`, which no later stage reads): design, setup and hold repair on the routed database, then the router over the kept wires | commit 0e714f5 on B31's threshold ECO (B32, B32v); on T30b (T30c), stopped in its first router pass |
| `scripts/regfile_front.tcl` | counts the cells in front of the slot table's pin edge | commit 5b0cba1 on T30b |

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
| `make register-places-hsp_bank PLACES_ODB=... PLACES_RUN=...` | writes `flow/hsp_bank/registers.places`, the register places that the bank's placement holds, from a placed database (the committed file is B41's) |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` is where every result goes. Set `NUM_THREADS` to change the thread count of the flow (4 by default).
