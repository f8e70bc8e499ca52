# Akola-HSP

Akola-HSP is the coherent host streaming port of an AI accelerator: a snoop-filtered staging cache between a CXL.cache host link (west edge) and the tensor engines' fabric (east edge). It reads lines from the host, keeps them coherent against host snoops while staged, and releases each line to its slot. It is built in ASAP7 for 1.125 GHz (889 ps) as a two-level hierarchy: the top `akola_hsp` and the bank partition `hsp_bank`, placed four times, with 23 SRAM macros.

![routed bank](runs/hsp_bank_final.png)

The routed bank (run B22 in `runs/runs.rst`, M3 to M5 shown): the four data SRAMs in two mirrored pairs on the south edge, the tag SRAM in the south-east corner, and the crossbar pins on the east edge. The placed top is in `runs/akola_hsp_place.png`.

**Status: not signed off.** The bank has been routed to GDS and has had its first full `signoff run` (SIGNOFF FAIL, every miss in `signoff/pending`). The top has been placed, given its clock tree and routed globally on views of the bank's clock-tree database (run T18); global routing overflowed beside the east bank column, so the top has no detailed route, GDS or full sign-off run. RTL freeze is not declared. The bank's sign-off run read the sources of commit 63dab51, and its layout was built with the stage scripts of commit eac1830 and the detailed-route stage of commit 9bf3957. Other figures come from the runs named in `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, func at SS | 889 ps | bank routed and extracted: -63.5 ps (725 endpoints); top after its tree: -170.2 ps (T18), -175.1 ps with the corrected port reference (T17) | `signoff run` on the bank (B22), runs T17, T18 |
| Hold at SS and FF | 0 ps | bank routed: -5.5 ps at FF (43 endpoints), +5.6 ps at SS; top after its tree: -4.8 ps (T18) | `signoff run` on the bank, run T18 |
| Fill lines per cycle, sustained workload | at least 0.875 | 0.99 | bench `workload` |
| Release lines per cycle, sustained workload | at least 0.875 | 0.94 | bench `workload` |
| Snoop latency, worst bank | at most 11 | 9 in every bank | bench `latency`, `make bank-latency` |
| Release latency, worst bank | at most 10 | 8 in every bank | bench `latency`, `make bank-latency` |
| Latency spread across banks | 0 | 0 and 0 | bench `latency` |
| Bank cells | ceiling 48,000 (planned 24,000) | 31,978 at synthesis, HOLD_DEPTH 8 | `signoff run` size, runs/bank_hold_depth.rst |
| Top's own cells | size bar 1.5 x 30,000 at synthesis | 41,985 standard cells at synthesis (planned 15,000) | run T9 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 and 18, bank 27 and 18 (commit 5534f90) | `signoff --only mutants` |
| Coverage | 90% lines and branches | top 96.0% and 93.5%; bank 99.6% and 99.4% with its bank-pin bench, 87.0% branches with the top's bench alone | `signoff --only coverage` |
| SLVT share | at most 28% per level | bank 4.1% of 44,296 cells routed (B22); top 4.6% after its tree (T18) | `make check-slvt`, stage logs |
| Clock at the bank's registers | port-register skew at most 5% of the period | insertion 403 to 476 ps (mean 430) at SS, register skew 72.7 ps; port-register skew 45.9 ps against 44.45 ps | `make check-clocks` and `signoff run` on the bank (B22) |
| Static IR drop | 3% (0.5% bank, 2.5% top) | bank 0.35% (2.4 mV) at its M5 pins; top and flat drop not run | `signoff run` on the bank |
| Bank power | none | 55.9 mW on the top's workload, 36.4 mW of it in the SRAMs (typical Liberty only) | `signoff run` on the bank |
| Bank outline | near-square at 54% starting utilization | 149.96 x 150.12 um core, 53.9% with the scan netlist, 59.3% routed | `make check-floorplan-hsp_bank`, `signoff run` |
| Top outline | 1.6:1, channels at most 12 um | 526.2 x 328.9 um die on the 154.3 um bank | run T11 |

## Closed and open

Closed:

- Specification, interface and design review (`doc/`), with every review finding covered by a named run or model. Finding V1 is decided: the hold queue stays and is covered at the bank's pins.
- Two Murphi models (`make model`): ten of eleven planted faults are caught. The one survivor, the hold-queue match correction, is redundant under the set interlock.
- RTL of both levels, the testbench with twelve runs and the reference model. The bench passes with every figure inside its bound, and coverage and mutants pass at both levels in CI. The two scheduler mutants that survived before are caught by per-slot FETCH-to-line timing and stale-ready checks.
- The bank's route: global-route overflow from 5,106 to 186 (runs B20 and B21), by taller mouth blocks of the SRAM-side registers, 90% of the M4 and M5 tracks for global routing, and scan chains stitched within each clock group; three repair rounds at global route reach +10.2 ps setup and +1.4 ps hold (B21). Detailed routing (B22) ends after twelve passes at 816 markers, GDS and extraction follow, and the views for the top are written one corner a session.
- The bank's first full sign-off run: lock, design, bench, coverage, mutants, size, equiv, rtl, crossings, placement, macros, grid, power, IR, parasitics, corners, sdc, constrained and exceptions pass. Structure failed on the two response opcode bits that are constant by design (bits 1 and 3); with them listed and their reason, a run of that check alone passes.
- The top's clock tree (T14 to T17): gates clustered and split, bank pins tapped at the top's mean arrival less the bank's own insertion, port reference timed as propagated; the stage finishes and the banks' registers sit within 14 ps of the top's mean (T15).
- Own checks (`doc/verification.rst`, `doc/signoff.rst`), each seen to fail on a bad input. On the bank's routed database and sign-off outputs: scan shift through all four chains of 1,847 flops, SLVT share 4.1%, clock insertion and skew (`make check-clocks`); four-state reset simulation passes on the RTL and the synthesized netlist, and the per-bank latency check gives 9 and 8 cycles in every bank. Flat timing and flat IR drop need the top's extracted layout and have not run on real data.

Open (every miss of the bank's run is in `signoff/pending` with its figure):

- Bank gate-level simulation fails in every run at the first clock edge from random and all-ones starts: the crossbar's assertions in the top's RTL are guarded by a register that itself starts random. The guard must not rely on register state before reset; what the runs show after the first edge is not known yet.
- Bank routing: 829 router markers, 61 DRC markers in seven rules and 87 LVS shorts (VDD to VSS among them), nearly all in one 35 x 40 um window above the last data SRAM and the tag channel's mouth (run B22). A 40% placement blockage over the window during global placement, now in the flow, cuts global-route overflow on the clock tree from 186 to 47 and the router's markers from 816 to 483, at -57.9 ps setup and -6.5 ps hold extracted in the flow (run B23). B23 has not had a sign-off run, so the figures of `signoff/pending` are B22's.
- Bank timing: -63.5 ps setup at SS (725 endpoints), -5.5 ps hold at FF, 129 data pins over the slew limit and 113 clock pins over the clock slew limit at TT, port-register skew 45.9 ps against 44.45 ps. No repair runs after detailed routing yet.
- Top routing: global routing leaves 93,771 overflowed edges, beside the east bank column where the line data comes down to the east strip's output queue, and in the middle of the spine (T18). The top has no detailed route, GDS, extraction, power, IR, DRC, LVS or full sign-off run, so flat timing and flat IR drop have not run on real data either.
- Top timing after its tree: -175 ps (T17), on the output queue's gate enables from `line_ready` and the west port's response gates (-90 ps); an RTL change to the west port's enables is proposed in run record T17 and not made. RTL freeze waits for it.
- The top's placed timing is -69.9 ps (T18), outside the -45 ps target of the trial netlist.
- With the top's bench alone the bank's branch coverage is 87.0%, because the hold queue cannot be reached from the top's ports under the specified link order. Surviving mutants and their reasons are listed in `doc/verification.rst`.
- CI (`.ci/run`) passed at commit ec8f02e in 10 minutes on eleven cores, from a fresh clone with an empty HOME; at commit 3187d3a it took 27 minutes on three cores shared with other runs, against the aim of 20.
- `make signoff` and `make handoff` have not been run end to end.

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
