# Akola-HSP

Akola-HSP is the coherent host streaming port of an AI accelerator: a snoop-filtered staging cache between a CXL.cache host link (west edge) and the tensor engines' fabric (east edge). It reads lines from the host, keeps them coherent against host snoops while staged, and releases each line to its slot. It is built in ASAP7 for 1.125 GHz (889 ps) as a two-level hierarchy: the top `akola_hsp` and the bank partition `hsp_bank`, placed four times, with 23 SRAM macros.

![placed top](runs/akola_hsp_place.png)

The placed top (run T9 in `runs/runs.rst`): the four banks in two columns turned toward the spine, the strips west and east, and the M8/M9 mesh over all.

**Status: not signed off.** The bank has its clock tree, and its first route was stopped in hold repair (run B19). The top has its placement on the bank's current views and a first clock tree that did not finish (T12). No level has GDS, and no full `signoff run` has been made. Figures below come from commit ecfd732 and the runs named in `runs/runs.rst`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Clock, func at SS | 889 ps | bank after its clock tree: +7.39 ps (B18), -140 ps after setup repair on global-route parasitics (B19); top placed: -97.95 ps on the bank's 154.3 um views (T11), -43.8 ps on the earlier 150.9 um views (T9) | runs B18, T9, T11 |
| Hold at SS and FF | 0 ps | bank after its clock tree: +2.96 ps (B18), -116.0 ps on global-route parasitics (B19); top -261.6 ps after its first tree, before repair (T12) | runs B18, B19, T12 |
| Fill lines per cycle, sustained workload | at least 0.875 | 0.99 | bench `workload` |
| Release lines per cycle, sustained workload | at least 0.875 | 0.94 | bench `workload` |
| Snoop latency, worst bank | at most 11 | 9 in every bank | bench `latency`, `make bank-latency` |
| Release latency, worst bank | at most 10 | 8 in every bank | bench `latency`, `make bank-latency` |
| Latency spread across banks | 0 | 0 and 0 | bench `latency` |
| Bank cells | ceiling 48,000 (planned 24,000) | 31,983 at synthesis, HOLD_DEPTH 8 | runs/bank_hold_depth.rst |
| Top's own cells | size bar 1.5 x 30,000 at synthesis | 41,985 standard cells at synthesis (planned 15,000) | run T9 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29 and 18, bank 27 and 18 (commit 5534f90) | `signoff --only mutants` |
| Coverage | 90% lines and branches | top 95.9% and 93.4%; bank 99.6% and 99.4% with its bank-pin bench, 87.0% branches with the top's bench alone | `signoff --only coverage` |
| SLVT share | at most 28% per level | bank 1.7% after its clock tree (B18), top 2.6% placed (T11) | `report_vt_mix` in the stage logs |
| Static IR drop | 3% (0.5% bank, 2.5% top) | not run | open |
| Bank outline | near-square at 54% starting utilization | 149.96 x 150.12 um core, 53.9% with the scan netlist | `make check-floorplan-hsp_bank` |
| Top outline | 1.6:1, channels at most 12 um | 526.2 x 328.9 um die on the 154.3 um bank | run T11 |

## Closed and open

Closed:

- Specification, interface and design review (`doc/`), with every review finding covered by a named run or model. Finding V1 is decided: the hold queue stays and is covered at the bank's pins.
- Two Murphi models (`make model`): ten of eleven planted faults are caught. The one survivor, the hold-queue match correction, is redundant under the set interlock.
- RTL of both levels, the testbench with twelve runs and the reference model. The bench passes with every figure inside its bound, and coverage and mutants pass at both levels in CI.
- Own checks (`doc/verification.rst`, `doc/signoff.rst`): four-state reset simulation in Icarus at both levels (RTL and synthesized netlists pass), scan shift simulation through every chain (passes on the rebuilt bank, 4 chains of 1,847 flops, and the placed top, 20 chains of 44,355), per-bank latency, flat timing in sta, SLVT share, flat IR drop from both levels' reports, and clock figures. Each was seen to fail on a bad input. Flat timing, IR and SLVT have run only on trial databases.
- The bank's floorplan for routing: global-route overflow down from 21,065 to 3,709 in a probe (`runs/bank_route_floorplan.rst`).
- The top placed within the -45 ps target on the earlier bank views (T9, -43.8 ps).

Open:

- Bank routing. Global routing leaves 4,000 to 5,000 overflowed edges (0.2% of resources), which the route stage hands to the detailed router. On global-routing parasitics the bank then read -673 ps setup and -116 ps hold (B19). The hold misses come from the clock nets: a leaf that feeds the tag pipeline's clock gates has a global route far longer than its placement estimate, so gated and ungated registers drift apart by about 140 ps. Routing the clock on M2 to M5 made it worse (-219 ps). The run was stopped in hold repair, so no level has been routed in detail, and there is no GDS, extracted timing, power, IR drop, DRC, LVS or hand-off view.
- The top on the bank's 154.3 um views places at -97.95 ps (T11), from -43.8 ps on the earlier views, on the spine's fill registers into the banks. Its first clock tree (T12) has 1.1 ns of insertion at the top's registers against 0.33 ns at the banks' pins, which the banks, fed from the root, do not match; repair then stopped on `DPL-0036`. The insertion delay and the banks' clock balance are the next work at the top.
- With the top's bench alone the bank's branch coverage is 87.0%, because the hold queue cannot be reached from the top's ports under the specified link order.
- Mutants that survive (`doc/verification.rst`, Results): at the top two in the hold queue, which the top's ports cannot reach, and one that changes by a cycle whether a retry or a new lookup goes first. In the bank, flags that only held snoops use, one pattern of the refetch picker that no run produces, and the set interlock of refetches.
- CI (`.ci/run`) passed in 12 minutes on eleven cores and in 31 minutes on three, where the top's mutants alone took 1,859 s, against the aim of 20.
- Nothing is signed off. `make signoff` and `make handoff` exist and have not been run. `signoff/pending` is empty because no full run has been made to list misses from.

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
| `make place-hsp_bank`, `make place-akola_hsp` | synthesis, floorplan and placement of a level |
| `make model` | the Murphi models and their planted faults (outside CI) |
| `make vectors` | regenerates `tests/cases/` from the reference model |

`build/` is where every result goes. Set `NUM_THREADS` to change the thread count of the flow (4 by default).
