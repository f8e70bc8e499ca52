# Akola-HSP

Akola-HSP is the coherent host streaming port of an AI accelerator: a snoop-filtered staging cache between a CXL.cache host link (west edge) and the tensor engines' fabric (east edge). It reads lines from the host, keeps them coherent against host snoops while staged, and releases each line to its slot. It is built in ASAP7 for 1.125 GHz (889 ps) as a two-level hierarchy: the top `akola_hsp` and the bank partition `hsp_bank`, placed four times, with 23 SRAM macros.

![routed bank](runs/hsp_bank_b49_final.png)

The finished bank of run B49 (`runs/runs.rst`; B47's is `runs/hsp_bank_b47_final.png`; M3 to M5 shown, as the finish stage draws it): the four data SRAMs in two mirrored pairs on the south edge, the tag SRAM in the south-east corner, and the crossbar pins on the east edge. The finished top of the present RTL (T34, not signed off) is in `runs/akola_hsp_t34_final.png`.

**Status: not signed off.** Neither level has a SIGNOFF PASS. Each figure below names its run, and `runs/runs.rst` names each run's commit; the latest, B49's, come from commit e88b910.

- Last finished layouts: the bank's is B49, at commit e88b910, signed off for routing, LVS, DRC, slack, electrical, clocks and IR only (no `--record`, no full run): setup +11.6 ps at SS, hold +6.2 ps at FF, slew and IR (0.414 %) met; routing 640 violations, LVS 86 shorts, DRC 27 markers on the 52 windows drawn and clock slew 116.1 ps at TT (21 pins) miss, and the whole-die wire check finds 66 markers. The bank's last full sign-off is B47's, at commit fd8befd (`--record`: SIGNOFF FAIL, 20 checks passing), which B49 beats on setup and slew and misses on routing, LVS, DRC and the wire check. The top's last finished layout is T34 (RTL of commit f3457f5, finished on B46's views, not signed off, build folder no longer at hand); its last sign-off is T30b, at commit 8f25e13, on banks before the tag port's repairs.
- B49 is the bank's present flow: B47's with the via-stack obstructions over the tracks that overlap a pad too (commit 10fc16f), a second placement density window over the band of B47's last router markers (commit 6288bca), and the obstructions laid for global route as well (commit e88b910). Its router left 662 markers after its last pass, against B47's 230, 275 of them in the 10 um square x = 100 to 110 um, y = 120 to 130 um, which lies between the two placement windows and takes the cells that both keep out (52 to 60 % of each 5 um square after placement, 67 to 84 % after global route's repair). Run B48 (the first two changes) ended with its session in detailed routing. Records "Run B48" and "Run B49" in `runs/bank_route_floorplan.rst`, picture `runs/hsp_bank_b49_final.png`.
- RTL: bench, coverage and mutants pass at both levels on the present RTL (top 29 of 30 and 18 of 20 on 56153b0; bank 30 and 20 on 280d46f).
- The sign-off command's DRC runs the kit's deck on a sample of windows (52 of the bank's 256) and its M3.S.1 leaves out gaps at edges of 36 nm or less. Two own checks stand beside it: `make check-wires` measures the spacing and width rules of M2 to M5 and V1 to V4 over the whole die, and `make drc-windows` runs the command's DRC on further draws of windows and counts the windows covered (Sign-off chapter). On B49's GDS the wire check finds 66 markers (listed under `check-wires/hsp_bank` in `signoff/pending`); `make drc-windows` has not yet run on a bank GDS.
- The top has no sign-off on the present RTL, and `make signoff` and `make handoff` have not been run end to end on it.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, func at SS | 889 ps | bank B49 (sign-off of layout checks and timing only): +11.6 ps, met at every corner; bank B47 routed, sign-off extraction: -0.7 ps at one endpoint (`release_read_way[1]_reg` to `release_data_slot_match_reg`, every cell SLVT), met at TT and FF and in shift (B46 +10.2 ps, B43 +12.0 ps); top T34 (not signed off; finish's report on B46's views) -103.8 ps; top T30b (banks before the repair, B31's views), sign-off: -192.4 ps (1,184 endpoints, 32.0 ns in all; worst a clock gate's enable in the release scheduler), met at TT; the banks' `scan_out` into the top's `scan_out` in func -86.7 ps | `signoff run` on each level (B47, T30b), finish report (T34) |
| Hold at SS, TT and FF | 0 ps | bank B49: +6.2 ps at FF, met in both modes at every corner; bank B47: +2.4 ps at FF, met in both modes at every corner (B46 +5.1 ps); top T34 (not signed off; finish's report) -7.6 ps at SS and -41.7 ps at FF; top T30b: -102.8 ps at SS, -102.1 ps at TT, -100.3 ps at FF (1,051 endpoints, 18.3 ns in all), all worst from `sched_valid` into `u_release_scheduler/config_valid` | `signoff run` on each level (B47, T30b), finish report (T34) |
| Fill lines per cycle, sustained workload | at least 0.875 | 1.0 with the tag port's claims (0.998 on e0a0aac) | bench `workload` (CI run on 72cfc3f) |
| Release lines per cycle, sustained workload | at least 0.875 | 0.965 with the tag port's claims (0.968 on e0a0aac) | bench `workload` (CI run on 72cfc3f) |
| Snoop latency, worst bank | at most 11 | 9 in every bank | bench `latency`, `make bank-latency` |
| Release latency, worst bank | at most 10 | 8 in every bank | bench `latency`, `make bank-latency` |
| Latency spread across banks | 0 | 0 and 0 | bench `latency` |
| Bank cells | ceiling 48,000 (planned 24,000) | 32,311 at synthesis with the tag port's claims, HOLD_DEPTH 8 (B45 to B47; B43 32,373) | synthesis of B47 |
| Top's own cells | size bar 1.5 x 30,000 at synthesis | 44,657 cell instances in the synthesized netlist of commit f3457f5, about 340 under the bar (planned 15,000) | synthesis of run T29 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 and 18 (56153b0); bank 30 and 20 with its bank-pin bench (280d46f), 26 and 17 with the top's bench alone (b1ac9fe) | `signoff run --only ...,coverage,mutants` on each level |
| Coverage | 90% lines and branches | top 96.4% and 94.5% (56153b0); bank 99.6% and 99.5% with its bank-pin bench (280d46f), 92.8% and 88.3% with the top's bench alone (b1ac9fe) | `signoff run` on each level |
| SLVT share | at most 28% per level | bank B47 8.8% of 45,661 standard cells (`scripts/slvt_share.py` on its final netlist; B46 8.2%); top 10.1% of 71,541 cells (T30b) | `scripts/slvt_share.py` on each level's final netlist |
| Clock at the bank's registers | port-register skew at most 5% of the period | B47: 26.9 ps at SS, after the threshold ECO balanced the port registers on the routed tree (B46: 21.0 ps); clock slew missed at TT (B47 150.1 ps at 9 pins, B46 162.1 ps at 9, against 60 ps) | `signoff run` on the bank (B47) |
| Static IR drop | 3% (0.5% bank, 2.5% top) | bank B49 0.414 % (worst rail), met; bank B47 0.437 % on VDD and 0.457 % on VSS against 0.5%, met (B46 0.471 % and 0.505 %, VSS missed inside its via thinning; B41, without thinning: 0.255 % and 0.257 %); top T30 (fed at the bump points, `make check-ir` of commit 7ab6eaf): the top's own grid VDD 1.771% and VSS 2.037% (its cells, worst at the west read tracker's register file vias; the banks' vias 1.149% and 1.322%) against the top's 2.5%, and flat at the banks VDD 1.689% (vias plus B31's own 0.540%) and VSS 1.838% (1.322% plus 0.516%) against 3%; the present check, which judges the two against those two limits, has not been run on a top layout; the sign-off command's own top run reads VSS within the top's share and VDD 3.53% at a bank's centre node, where it hangs the bank's whole current (a `tool:` row) | `signoff run` on each level, `make check-ir` |
| Bank power | none | B47 57.4 mW (B46 57.3 mW) on the top's workload (typical Liberty only for the SRAMs) | `signoff run` on the bank (B47) |
| Bank outline | near-square at 54% starting utilization | 150.120 x 150.120 um core, fixed (`core_size_um`); 53.9% at floorplan (B46), 54% at floorplan (B47) | floorplan stage, `make check-floorplan-hsp_bank` |
| Top outline | 1.6:1, channels at most 12 um | 526.2 x 328.9 um die on the 154.3 um bank | run T11 |

## Closed and open

Closed:

- Specification, interface and design review (`doc/`), with every review finding covered by a named run or model. Finding V1 is decided: the hold queue stays and is covered at the bank's pins.
- Two Murphi models (`make model`): ten of eleven planted faults are caught. The one survivor, the hold-queue match correction, is redundant under the set interlock.
- RTL of both levels, with the tag port's claims (commit 362f3a9), the testbench with twelve runs, the bank-pin bench with five (`holds`, `refetch`, `order`, `marks`, `picker`) and the reference model. The benches pass with every figure inside its bound; coverage and mutants pass at both levels (top 29 of 30 and 18 of 20 on 56153b0, bank 30 and 20 on 280d46f). `.ci/run` passed in a fresh clone with an empty HOME on commit a1a9483 (42.5 minutes on two cores, beside a layout run; 17.6 minutes on 10fc16f).
- RTL freeze at commit 64a0af3, with the changes after it each called for by a report or a failing test: the east output stage of `hsp_line_out` (commits 85a25c4 and f3457f5) and the bank's tag port and release repairs (842b211, 323a38c, 362f3a9), each with its record in `runs/`.
- Scan: four chains in each bank and four of the top's own, stitched in band order. The scan shift simulation passes through the four chains of B47's final netlist (7,390 flops), and the four-state reset simulation passes on the claims' RTL and B46's synthesized netlist, which B47's synthesis repeats (32,311 cells). The scan shift simulation passed through all 20 chains of T30b's netlist with the banks' chain models (44,364 flops).
- Of the bank's sign-off checks on B47: lock, placement, size, design, structure, grid, equiv, parasitics, corners, crossings, coverage, bench, macros, power, IR (both rails), rtl, gatesim, mutants, exceptions, constrained and sdc pass; slack passes in shift and at TT and FF, and hold everywhere.
- The top's sign-off run on T30b (commit 8f25e13, banks before any repair): 20 checks pass.
- Own checks (`doc/verification.rst`, `doc/signoff.rst`), each seen to fail on a bad input: scan shift, SLVT share, clock insertion and skew, four-state reset simulation, per-bank latency, scan link length in the floorplan check, flat timing, flat IR drop, the whole-die wire check (`make check-wires-selftest`, in CI) and the tally of DRC windows.

Open (every sign-off miss is in `signoff/pending` with its figure and run):

- Bank, B49 (commit e88b910; its rows stand in `signoff/pending`): routing 640 violations; LVS 86 shorts, VDD to VSS among them; DRC 27 markers on the windows drawn; clock slew at TT 116.1 ps (21 pins, at `release_commit_line[308]_reg/CLK`, the leaf that missed in B41 to B47). None reaches B37e's figures (routing 9, LVS 4 shorts, DRC 6, slew 1 pin, no clock slew miss). Its crowding sits in the square between the two placement windows, the next run's cause to take off, at placement. Function, bench, coverage, mutants and the other sign-off checks and `--record` have not been run on B49; its scan shift passes (four chains, 7,390 flops) and its SLVT share is 7.3 % of 45,617 cells.
- Bank GDS against the kit's rules: the wire check on B49's GDS finds 66 markers in 5 rules (M2.S.1 15, M3.S.1 14, M4.S.1 10, M4.S.2 21, V4.S.1-2-3 6); the ten M4.S.1 at the strap pairs over the data SRAMs are not traced. The deck's rules that the wire check does not measure (bends, tip-to-tip, parallel run) ran on B49's 52 drawn windows only, so they are unmeasured over the rest of the die.
- Top, not signed off on the present RTL: T34 was routed, taken through the threshold ECO on B46's views and finished (finish's report: -103.8 ps setup at SS, -41.7 ps hold at FF) and is no longer at hand; no top has been built on B47's views. Its sign-off, flat checks (`make check-flat`, `check-ir`, `check-clocks`), the wire check and `make handoff` have not been run on it. T30b's sign-off figures, which stand in `signoff/pending`, are of a top whose banks have the RTL before any repair: routing (3,268 markers), LVS (63 shorts, 1 open net), DRC and parasitics; setup -192.4 ps at SS, hold about -100 ps at every corner; the banks' `scan_out` in func -86.7 ps; port-register skew at SS and FF; clock slew at TT; slew at 1,549 pins.
- IR drop, top: the sign-off command's top run hangs each bank's whole current on one node at the bank's centre (T30: 3.53% on VDD at `u_bank2`'s centre), so `drop/VDD` stands in `signoff/pending` as a `tool:` row and `make check-ir` stands in for it; it has not been run on a top of the present RTL. The drop inside a register file is not modelled.
- The top's own logic is 44,657 cell instances at synthesis against a plan of 15,000, about 340 under the size bar.
- With the top's bench alone the bank's branch coverage is 88.3%, under the 90% that binds at a release, because the hold queue cannot be reached from the top's ports under the specified link order.
- No stage after detailed routing sizes or adds a cell: the threshold ECO makes flavour swaps only, so a setup path whose cells are all SLVT, or a slew miss that needs a larger driver or a repeater, stays open. The ECO round after routing (`flow/scripts/eco.tcl`) converged on neither level (B32, T30c) and is in neither flow.
- The single tie cell's net reaches the tag SRAM's 104 constant write-data pins and two constant ports unbuffered (8.1 ns in the flow's slew report of B41); sign-off does not judge it.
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
| `make check-wires` | spacing and width of M2 to M5 and V1 to V4 over each level's whole `6_final.gds` (`check-wires-selftest`: the check on the inputs that it must refuse) |
| `make drc-windows LEVELS=NAME` | the sign-off command's DRC alone on further draws of a level's windows (`--seed`, `DRC_SEEDS`), and a tally of the windows that the draws cover and the markers they found (`scripts/drc_windows.py`, Sign-off chapter, DRC windows) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make place-hsp_bank`, `make place-akola_hsp` | synthesis, floorplan and placement of a level; `cts-`, `global_route-`, `route-`, `finish-` and `abstract-` go on from there |
| `make register-places-hsp_bank PLACES_ODB=... PLACES_RUN=...` | writes `flow/hsp_bank/registers.places`, the register places that the bank's placement holds, from a placed database (the committed file is B41's) |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` is where every result goes. Set `NUM_THREADS` to change the thread count of the flow (4 by default).
