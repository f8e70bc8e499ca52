Implementation flow
===================

Both levels, the bank partition ``hsp_bank`` and the top ``akola_hsp``, are built by
the same stage scripts: Yosys for synthesis and OpenROAD for the physical stages, one
script per stage, each writing a database that the next stage reads. The scripts are
common to the two levels. What differs between the levels is kept in the level's own
directory under ``flow/`` and is read at fixed hook points. The ASAP7 platform files
(technology and cell LEFs, NLDM Liberty, fakeram views, track and tap definitions,
layer RC) are read from ``$FLOW_HOME/platforms/asap7`` and are never copied into the
repository. Liberty files that a tool can't read compressed are unpacked under
``build/``.

Running the flow
----------------

The make rules are in ``flow/flow.mk``. Every stage of a level has its own target,
and every target makes the stages before it.

=================================  ==============================================  ==============================
target                             output                                          log
=================================  ==============================================  ==============================
``make synth-hsp_bank``            ``build/flow/hsp_bank/1_synth.v``               ``logs/1_synth.log``
``make floorplan-hsp_bank``        ``build/flow/hsp_bank/2_floorplan.odb``         ``logs/2_floorplan.log``
``make place-hsp_bank``            ``build/flow/hsp_bank/3_place.odb``             ``logs/3_place.log``
``make cts-hsp_bank``              ``build/flow/hsp_bank/4_cts.odb``               ``logs/4_cts.log``
``make global_route-hsp_bank``     ``build/flow/hsp_bank/5_1_global_route.odb``    ``logs/5_1_global_route.log``
``make route-hsp_bank``            ``build/flow/hsp_bank/5_route.odb``             ``logs/5_route.log``
``make eco-hsp_bank``              ``build/flow/hsp_bank/5_3_eco.odb``             ``logs/5_3_eco.log``
``make finish-hsp_bank``           ``build/flow/hsp_bank/6_final.odb``, ``.gds``,  ``logs/6_finish.log``,
                                   ``.def``, ``.v``, ``.spef``                     ``logs/6_gds.log``
``make abstract-hsp_bank``         ``build/flow/hsp_bank/hsp_bank.lef``,           ``logs/7_abstract_CORNER.log``
                                   ``hsp_bank_SS.lib``, ``_FF.lib``, ``_TT.lib``
``make picture-hsp_bank``          ``reports/STAGE.png`` for ``PICTURE_SOURCE``    ``logs/picture_STAGE.log``
``make check-floorplan-hsp_bank``  pass or fail of the floorplan check             standard output
=================================  ==============================================  ==============================

The same targets exist for ``akola_hsp``. The RTL file list is taken from the
``files`` entry of ``designs/LEVEL.json``, and ``RTL_FILES`` on the make command
line replaces it. Reports are written to ``build/flow/LEVEL/reports``.

A stage is redone when the content of its inputs changes, not their dates. Each
stage has a stamp file under ``build/flow/LEVEL/stamps`` that holds the SHA-256 sums
of its inputs (RTL, scripts, hooks, settings, constraints and the previous stage's
output). The stamp is rewritten only when a sum differs, so that touching a file
starts nothing and a synthesis that writes an identical netlist does not redo the
floorplan.

Every tool runs with ``NUM_THREADS`` threads (default 4). Each level is pinned by
``taskset`` to its own CPUs, ``FLOW_CPUS_hsp_bank`` (default ``0-3``) and
``FLOW_CPUS_akola_hsp`` (default ``4-7``), so that the two levels can run side by side.
An empty range leaves the level unpinned. ABC is given ``TMPDIR=/tmp``.

Stages and hook points
----------------------

Each stage script reads the level from the environment variable ``LEVEL`` and its
output directory from ``FLOW_OUT``, sources ``flow/LEVEL/settings.tcl`` and then
the level's hooks at the points below.

==================================  ==========================================================
script                              work, in order
==================================  ==========================================================
``flow/scripts/synth.tcl``          read Liberty and RTL, cell count by module, flat mapping,
                                    ``1_synth.v``
``flow/scripts/floorplan.tcl``      read netlist and constraints, remove the mapper's buffers,
                                    **hook** ``flow/LEVEL/floorplan.tcl``, taps,
                                    **hook** ``flow/LEVEL/pdn.tcl``, ``pdngen``, grid check,
                                    scan flop swap, ``2_floorplan.odb``
``flow/scripts/place.tcl``          timing-driven global placement or **hook**
                                    ``flow/LEVEL/global_place.tcl``, scan stitching, port
                                    buffers, design repair, timing repair, detailed placement,
                                    reports, ``3_place.odb``
``flow/scripts/cts.tcl``            macro clock pins taken off, clock tree, macro clock pins
                                    on the register tree, constraints read again, **hook**
                                    ``flow/LEVEL/port_clocks.tcl``, repeaters on long nets,
                                    setup and hold repair at SS and FF, detailed placement,
                                    ``4_cts.odb``
``flow/scripts/global_route.tcl``   global route, design repair, up to three rounds of
                                    timing repair and incremental global route, slack gate,
                                    ``5_1_global_route.odb`` and guides
``flow/scripts/route.tcl``          detailed route, antenna check, ``5_route.odb``
``flow/scripts/vt_eco.tcl``         extraction, the latest slice's clock tree made faster by
                                    threshold where the level asks for it, the port registers'
                                    clock cells likewise, rounds of threshold swaps on the
                                    failing setup paths and slew drivers, drivers sized up,
                                    hold check at SS and FF; the second session makes the
                                    changes on the routed database and routes again where
                                    asked, ``5_2_vt_eco.odb``
``flow/scripts/eco.tcl``            extraction, clock-pin slew at TT, **hook**
                                    ``flow/LEVEL/port_clocks.tcl``, design, setup and hold
                                    repair, legalization of changed cells, detailed route of
                                    the changed nets, extraction, ``5_3_eco.odb``
``flow/scripts/finish.tcl``         reads ``5_2_vt_eco.odb``, filler cells, ``6_final.odb``, DEF, netlist, GDS,
                                    extraction, final reports and layout picture
``flow/scripts/abstract.tcl``       one corner a session: Liberty view, and the LEF abstract
                                    in the SS session
==================================  ==========================================================

A level may also have ``flow/LEVEL/hold_buffers.tcl``, which the clock-tree stage, each
repair round of the global-route stage and the ECO stage source right after hold repair,
before legalization. The bank's moves every chain of buffers and inverters that ends on a
macro input next to that pin, so that legalization puts the hold buffers of the SRAM inputs
in the channels instead of the mouth blocks (run B24).

A level may also have ``flow/LEVEL/global_place.tcl``. The placement stage then
sources it in place of its own ``global_placement`` command, for example to set fences
before placing.

The floorplan hook must create the die and the rows (``initialize_floorplan``) and
the routing tracks (the kit's ``make_tracks.tcl``), and then place the macros and the
pins and create any blockages. The power grid hook defines the global connections,
the voltage domain and the grids. The stage script runs ``pdngen`` after it and fails
on a grid that is not connected. Where the level sets ``pdn_via_thinning`` (regions in um), the
core grid's via stacks from M2 to M5 inside those regions are kept on every other rail of each
net only, alternately from strap to strap (``flow/scripts/pdn_thin.tcl``), so that each rail is
still fed every 10.8 um and each strap pair has a gap a row high between its pads. In the bank,
82 % of the router's markers after its sixth pass (B34) and 86 % after its thirteenth (B37) lay
within 1 um of a strap pair's centre, where 37 % would for markers spread evenly. A stack is its
three vias and the M3 pad that ``pdngen`` draws with them: B39's thinning left the pads, and
sign-off's grid check found 265 of them cut off on each net (``check_power_grid``, which the stage
runs after the thinning, fails on such a database). With thinning alone the router ended B40 at
24 markers and, with the corner tracks, B39 at 10 (B34: 106). The bank sets it over x = 66 to
110 um, y = 92 to 145 um (788 of 1,576 stacks there removed), after B43's region (x = 66 to
97 um, y = 86 to 145 um) had moved 71 of its last 136 markers to the strap pairs just east of it
and missed IR at its south edge.

``flow/scripts/setup.tcl`` loads the kit for every OpenROAD stage (LEFs, and Liberty
of all three thresholds at SS) and gives the stages these procedures:
``read_constraints`` (the level's SDC, the flow's free ports, layer RC, don't-use
cells and the fanout limit), ``read_constraints_propagated`` (the same once the clock
tree is built), ``restrict_vt`` and ``release_vt`` (see Placement) and
``report_vt_mix``. A stage that sets ``flow_corners`` to ``SS FF`` before it sources
``setup.tcl`` gets both corners, each with its own Liberty. A view named in
``extra_libs`` for SS is then read for FF from the file that ends in ``_FF.lib``.
``flow/scripts/kit.tcl`` names the kit's files, and ``flow/scripts/report.tcl`` gives
``report_corner_slacks``.

The settings of a level are plain Tcl variables.

======================================  ================================  ===========================================
variable                                ``hsp_bank``                      use
======================================  ================================  ===========================================
``top``                                 hsp_bank                          top module
``clock_period_ps``                     889                               ABC delay target
``macro_cells``                         fakeram_256x128, fakeram7_64x256  kit macros read as black boxes
``extra_lefs``, ``extra_libs``          none                              other views, such as a hardened block
``sdc_file``                            constraints/hsp_bank_func.sdc     constraints of the flow
``flow_free_ports``                     scan_en                           ports whose case analysis the flow removes
``core_utilization``                    0.54                              starting utilization of the core
``core_size_um``                        150.120 x 150.120 (bank)          fixed core outline, which the top's
                                                                          floorplan was built on; the floorplan
                                                                          stops if the cells fill more than
                                                                          ``core_utilization`` plus
                                                                          ``core_utilization_slack`` (0.02)
``core_margin_um``                      2.16                              die edge to core edge
``macro_halo_um``                       2.0                               rows cut around every macro
``tap_distance_um``                     25                                tap cell distance
``min_routing_layer``                   M2                                lowest signal layer
``max_routing_layer``                   M5                                highest signal layer
``scan_chains``                         4                                 chains stitched by location and clock
``place_density``                       0.62                              global placement target density
``place_density_windows``               85 80 115 120, 40 %               windows where global placement may fill
                                                                          only the share given (bank only)
``max_fanout``                          24                                fanout limit of the flow (not of sign-off)
``setup_margin_ps``                     10                                setup margin of timing repair
``hold_margin_ps``                      6                                 hold margin of hold repair
``hold_delay_cells``                    HB1xp67 to HB4xp67 (RVT)          delay cells that hold repair may use
                                                                          (optional; the top: not set)
``global_route_hold_margin_ps``         15                                hold margin of repair at global route
                                                                          (optional, ``hold_margin_ps`` if not set)
``cts_sink_clustering``                 20 sinks, 40 um                   leaf clusters of the tree (optional,
                                                                          30 sinks and 50 um if not set)
``port_clock_window_ps``                15                                window of the port-register balancing
                                                                          (optional, no balancing if not set)
``port_clock_gate_offsets_ps``          not set                           a gate's port registers aimed off the
                                                                          target (optional; B36 aimed the fill gate
                                                                          35 ps earlier and overshot once routed)
``max_wire_length_um``                  60                                longest net before a repeater, from the
                                                                          clock tree on (optional)
``global_route_setup_margin_ps``        30                                setup margin of repair at global route
                                                                          (optional, ``setup_margin_ps`` if not set)
``global_route_repair_rounds``          not set (3)                       repair rounds at global route; the top: 1
``global_route_design_repair``          not set (1)                       design repair at global route; the top: 0
``global_route_setup_repair_args``      not set                           extra arguments of setup repair at global route;
                                                                          the top: ``-max_iterations 400``
``global_route_hold_repair``            not set (1)                       hold repair at global route: 1 by
                                                                          ``repair_timing``, 0 none, ``endpoints``
                                                                          by ``hold_fix.tcl``; the top: endpoints
``global_route_block_clock_taps``       not set (0)                       hardened blocks' clock pins tapped again
                                                                          on global-route parasitics (off: EST-0104)
``read_register_edge_gap_um``           10.0                              distance of the read output registers
                                                                          from the crossbar edge (bank only)
``global_route_critical_nets_percent``  not set                           nets given the upper layers first; the top: 10
``global_route_corner_adjustment``      not set                           layers, share of tracks taken off, half
                                                                          width and height (um) at the data
                                                                          SRAMs' pin-side top corners, for global
                                                                          route only (optional)
``pdn_via_thinning``                    {{66 92 110 145}}                  regions where the core grid's via stacks
                                                                          stand on every other rail (optional)
``register_seed_file``                  ``registers.places``              registers held at these places during
                                                                          global placement (optional)
``commit_register_place``               not set                           ``mouth`` or ``edge``: where the release's
                                                                          commit registers stand (optional)
``route_passes``                        20                                detailed-router passes (optional, 12)
``vt_eco_slew_target_ps``               288                               slew above which the threshold ECO
                                                                          makes a net's driver faster (optional)
``vt_eco_port_balance_window_ps``       20                                port registers' window about the mean
                                                                          clock arrival on the routed tree
                                                                          (optional, bank only)
``vt_eco_slew_sizing``                  1                                 drivers sized up on the routed layout
                                                                          where a flavour left a net over the
                                                                          slew target (optional)
``vt_eco_route_passes``                 0 (bank)                          detailed-router passes on the routed
                                                                          database in the threshold ECO's second
                                                                          session (optional; 5 where cells were
                                                                          sized; 0 sizes nothing)
``synth_blackboxes``                    not set                           modules kept as black boxes, such as a
                                                                          hardened block (optional)
``scan_first_port``                     not set (0)                       index of the first scan port of the level's
                                                                          own chains (optional)
``keep_hierarchy``                      not set                           modules left unflattened (optional)
======================================  ================================  ===========================================

Synthesis
---------

The RTL is read by ``read_slang`` with assertions ignored, against the kit's Liberty
as black-box cells, so that the fakeram macros and ``ICGx1_ASAP7_75t_R`` in the
wrappers stay instances. Synthesis maps to RVT at the SS corner only. The
hierarchy is flattened inside the bank.

A first mapping keeps the hierarchy and is used only for the cell count by module
(``reports/synth_by_module.txt``). The netlist itself comes from the flat design:
multi-bit registers are split and every register is named after the signal that it
holds, with ``_reg`` appended (``u_line_state.line_reported[66]_reg``). Registers are
mapped to ``DFFHQNx1`` (``DFFHQx4`` is not used because it has no scan twin), and ABC
maps the logic for the 889 ps period with ``flow/scripts/abc_speed.script``. That
script is the stock delay script without its fanout buffering, because the
buffers were removed again at the floorplan and ``repair_design`` buffers every net
once it has a place. Port-to-port connections get a ``BUFx2``, and constants get one
tie cell each.

The first synthesis of the bank RTL gave these counts (flat mapping for the total,
hierarchical mapping for the modules, which is why the two totals differ).

===================  ======  ==========
module               cells   area (um2)
===================  ======  ==========
``hsp_line_state``   24,048  3,030
``hsp_tag_pipe``     3,142   481
``hsp_hold_queue``   2,272   340
``hsp_data_array``   1,047   174
``hsp_bank`` own     3,698   602
clock gates          31      8
total, hierarchical  34,243  4,635
total, flat netlist  31,429  4,490
===================  ======  ==========

The flat netlist has 7,647 registers and 31 clock gates. The bank is 31 % above its
planned 24,000 cells and within its ceiling of 48,000. Later revisions of the RTL
brought the flat netlist to 33,198 cells (4,602 um2) and 7,672 registers, and the
sizes below are taken from that netlist.

With ``HOLD_DEPTH`` at 8, the default of the RTL now, the hold queue has half its
entries and clock gates, and the netlist is smaller:

===================  ======================  ======================
module               cells, HOLD_DEPTH 16    cells, HOLD_DEPTH 8
===================  ======================  ======================
``hsp_line_state``   24,352                  24,426
``hsp_tag_pipe``     3,097                   3,113
``hsp_hold_queue``   2,394                   1,190
``hsp_data_array``   1,045                   1,045
``hsp_bank`` own     3,721                   3,721
clock gates          31                      23
total, flat netlist  33,198 (4,602 um2)      31,983 (4,423 um2)
registers            7,672                   7,388
===================  ======================  ======================

The floorplan sizes its core from the netlist it reads, so the core of the
``HOLD_DEPTH`` 8 bank is smaller than the one derived below, which is that of the
``HOLD_DEPTH`` 16 netlist.

Constraints
-----------

The constraints of the bank are in ``constraints/hsp_bank_func.sdc`` (mode ``func``)
and ``constraints/hsp_bank_shift.sdc`` (mode ``shift``). Times are in ps and loads
in fF, the units of the ASAP7 Liberty.

=============================  =====================  ===========
item                           ``func``               ``shift``
=============================  =====================  ===========
``clk`` period                 889 ps                 4.0 ns
uncertainty, setup and hold    27 ps, 8 ps            27 ps, 8 ps
``scan_en``                    held at 0              held at 1
OCV derates on cells and nets  0.95 early, 1.05 late  same
fakeram derates                0.90 early, 1.10 late  same
=============================  =====================  ===========

The fakeram views are typical only, so their arcs carry 10 % instead of 5 %.

The flow reads the functional SDC and removes the case analysis of ``scan_en``, so
that the scan shift paths are timed and get hold repair together with the
functional ones. For that reason the functional SDC also gives ``scan_en`` and the
scan ports the crossbar budget.

Port budgets
~~~~~~~~~~~~

Every bank input is launched by a spine register of the top and captured in a bank
input register, and every bank output leaves a bank output register for a spine
register. The spine lies next to the crossbar edge of the bank, so a port path
outside the bank is a spine register, at most about 60 um of plain wire, and one
buffer. Port delays count from the mean clock arrival at the bank registers
(``at_mean_arrival clk``).

The wire of 60 um is taken at the platform's average RC (32.3 ohm/um and
0.173 fF/um): 1.94 kOhm and 10.4 fF, so its Elmore delay into a buffer input is
about 11 ps. The cell delays are read from the kit's Liberty, with a ``BUFx4`` as
the spine buffer and ``DFFHQNx1`` as the spine register.

=========================================  =======  ======
input path, outside the bank               max      min
=========================================  =======  ======
spine register, clock to QN (SS, FF)       75       34
``BUFx4`` (SS into the wire, FF unloaded)  68       21
wire, 60 um (none for the minimum)         11       0
OCV derate (1.05, 0.95)                    +8       -3
skew between spine and bank registers      +30      -30
hold margin for flat timing                0        -6
**input delay (ps)**                       **195**  **15**
=========================================  =======  ======

==============================================  =======  =======
output path, outside the bank                   max      min
==============================================  =======  =======
wire, 60 um (none for the minimum)              11       0
``BUFx4`` (SS, FF, driving the spine register)  49       21
OCV derate (1.05, 0.95)                         +3       -1
spine register setup (SS), hold (FF)            +29      -9
skew between spine and bank registers           +30      -30
hold margin for flat timing                     0        -6
**output delay (ps)**                           **125**  **-25**
==============================================  =======  =======

The read data outputs (``rd_valid``, ``rd_cancel``, ``rd_poison``, ``rd_slot`` and
``rd_line``) are the exception. The crossbar does not register them straight from one bank:
its read multiplexer (an ``AO222`` and an ``AO21`` for each bit) gathers the four banks'
buses before ``line_data_q``, and the farthest bank's pin lies across the spine and a bank
height from that register. In run T24 that path took 474 to 489 ps at SS after routing,
from the bank pin to the register's data pin, against the 125 ps above, and it was the
top's worst setup path (-337.8 ps). The read outputs therefore carry 540 ps, derived as
follows, and the bank delivers its read data within 889 - 540 - 27 = 322 ps of its mean
clock arrival, which only output registers at the crossbar edge with a strong output
buffer meet.

=============================================================  =======
read output path, outside the bank                             max
=============================================================  =======
wire from the bank pin, multiplexer and wire to the register   480
spine register setup (SS)                                      +30
skew between spine and bank registers                          +30
**output delay (ps)**                                          **540**
=============================================================  =======

The first row is T24's routed path (474 to 489 ps) taken as 480 ps: T24 routed with 13,176
router markers left, most of them in the spine's middle, where the multiplexer stands, so
its wires are expected to come shorter once the spine routes clean. That is a judgement,
and the top's routed runs are its test.
The minimum stays at -25 ps, as for the other outputs. Before run B29 the read outputs
had 125 ps, and the bank delivered them 435 ps after its mean arrival (B27), with 301 ps
of slack in the bank and none left at the top.

The skew term is the 30 ps within which the registers on port paths must lie around
the mean arrival. The hold margin is there because hold inside a block has read 4 to
6 ps worse in flat timing than in the block alone, so the bank closes hold 6 ps
harder at its ports and inside (``hold_margin_ps``). Maxima are rounded up and minima
down to 5 ps. The bank then has 889 - 195 - 27 = 667 ps from an input pin to the
capture register, setup included, and 889 - 125 - 27 = 737 ps from its clock to an
output pin (322 ps for the read outputs), so every other port path has a wide margin. The same budgets apply in both
modes, and they apply to ``rst_n`` too, which comes from the second reset register of
the top.

Every input is driven by a ``BUFx4_ASAP7_75t_R``. Every output is loaded with 11 fF,
the 60 um wire and the input of the spine buffer (0.51 fF).

In ``shift``, ``scan_in``, ``scan_en`` and ``scan_out`` carry 1300 ps each way and 0 ps
minimum: the top's own 1.0 ns for the chip's test logic, up to about 270 ps of
buffered wire across the top to the bank's south edge, and the 30 ps skew term.

The constraints carry no false path or multicycle path.

Floorplan of hsp_bank
---------------------

Outline
~~~~~~~

The core is square and fixed at 150.120 x 150.120 um (``core_size_um``), the outline on which the
top's floorplan places the banks. It was sized from the cell area of the scan netlist, the macro
area and the starting utilization of 0.54, as in the table below. Each flop of synthesis is
counted as the ``SDFHx1`` that replaces it at the floorplan, since scan adds about 540 um2, and
a core sized from the synthesized area started at 57%. A core sized so at every run moved with
the netlist (B45: 96 nm narrower than the top's outline, from 1.5 um2 less cell area), so the
floorplan now only reports the utilization that the cells give the fixed core, and stops if it
passes 0.54 by more than 0.02 (B46: 0.539).

=========================  =================================================
item                       value
=========================  =================================================
cells, scan netlist        4,977 um2 (B46's netlist)
macros                     4 x 16.72 x 84.0 + 33.25 x 46.8 = 7,174 um2
core side at 0.54          sqrt((4,977 + 7,174) / 0.54) = 150.0 um
core (fixed)               150.120 x 150.120 um (2,780 sites, 556 rows)
die                        core plus 2.16 um on each side, rounded up to the
                           48 nm track pitch
=========================  =================================================

The core width is a whole number of 54 nm sites and its height a whole number of
270 nm rows. The die edges lie on the M4 and M5 track pitch so that the pins
reach the die boundary.

Data SRAMs
~~~~~~~~~~

The four ``fakeram_256x128`` data SRAMs stand in one row from the west edge of the
core, away from the spine. A data SRAM is 84 um high, so only one fits in the height
of the core and the row runs west to east. The row stands on the south edge of the
core.

No horizontal layer crosses a fakeram, and only M5 crosses it at all, so the row is
a wall for every net that runs east and west. In the first floorplan the row was
centred in the core. It split the logic into a northern and a southern part, and
global routing of the ``HOLD_DEPTH`` 8 bank after the clock tree overflowed on every
layer (M3 at 109 % of its derated tracks, 293,000 overflowed edges after three
iterations), mostly over the SRAMs and in the strip east of the row. On the south
edge the row leaves one band of logic north of it.

The pins of a fakeram lie on its west side (in ``R0``) on M4, and its M1 to M4 are
blocked. The SRAMs are therefore placed as two mirrored pairs, each pair facing one
channel that holds the registers and hold buffers of both SRAMs:

====  ==============  ===========  =========
SRAM  instance        orientation  pins face
====  ==============  ===========  =========
0     ``g_macro[0]``  ``MY``       channel A
1     ``g_macro[1]``  ``R0``       channel A
2     ``g_macro[2]``  ``MY``       channel B
3     ``g_macro[3]``  ``R0``       channel B
====  ==============  ===========  =========

SRAMs 1 and 2 abut back to back. SRAM k holds bits ``128k`` to ``128k+127`` of the
line. Mirroring keeps the M4 supply bars horizontal, so the vertical M5 straps cross
them, and keeps the signal pins on M4 tracks in their preferred direction.

Each data channel is 15.48 um wide. It holds, for two SRAMs, 256 read data registers
(``SDFHx1``, 0.36 um2) and up to five hold buffers on each of the 2 x 139 SRAM inputs
(``BUFx2``, 0.07 um2), which is about 190 um2, or 4.6 um of width at half density over
the 84 um of the SRAM. The width is set by routing instead. The two SRAMs of a channel
have about 520 signal nets, and with the row on the south edge every one of them leaves
the channel at its north end, on M3 and M5. A 15.48 um channel offers about 408 M3
tracks (at the adjustment of 0.05) and 242 M5 tracks (at 0.25), about 650 in all.

Tag SRAM
~~~~~~~~

The ``fakeram7_64x256`` tag SRAM (33.25 x 46.8 um) is placed ``R0`` in the south-east
corner of the core, east of the data SRAM row and flush with the east edge of the core.
Its pins face west into a third channel between it and SRAM 3, which is as wide as
the core leaves, 15.44 um. The tag SRAM has 521 signal nets, which leave that channel
at its north end, into the region above the SRAM that holds the tag pipeline.

The tag SRAM first stood in the north-east corner, 12 um off the east edge. The gap
between its south-west corner and the north-east corner of the data SRAM row was then
15.6 um high and 2 um wide, and every net from the crossbar edge to the logic above the
data SRAM row and into the data channels had to pass it, because no horizontal layer
crosses a fakeram. On the placed bank 1,796 nets crossed that gap, where global routing
offers about 630 tracks. Global routing of the placed design (five iterations, M3 at
0.05) ended with 105,616 overflowed edges, mostly over SRAM 3 and in the east region
below the tag SRAM:

==========================================  =========  ========  ========  ========  ========
global route of the placed bank             M2         M3        M4        M5        total
==========================================  =========  ========  ========  ========  ========
tag SRAM north-east, pins at 96 nm          24,735     38,736    33,767    8,378     105,616
tag SRAM south-east, pins spread            18,354     38,568    21,970    7,837     86,729
same, soft blockages over the channels      5,884      6,631     6,747     1,526     20,788
same, after the clock tree                  8,171      8,715     8,808     2,455     28,149
same, routability-driven placement          5,533      5,862     5,676     1,296     18,367
==========================================  =========  ========  ========  ========  ========

The last row is a placed design with ``-routability_driven`` global placement. The
overflow that remained lay over SRAM 3, where the first registers of the east pair had
been placed east of the row, in the pocket between the back of SRAM 3 and the tag SRAM,
and their wires crossed the SRAM. The registers at the channel mouths and the pin order
below took it from 21,065 to 3,709 in a probe of ten iterations (runs B12 to B17,
``runs/bank_route_floorplan.rst``).

Registers at the channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill registers (``fill_line_in``) and read registers (``release_data_line``) of
each SRAM pair, 512 a pair, are placed in rows just north of the pair's channel by
``flow/hsp_bank/global_place.tcl`` before global placement. The rows span the channel
and 8 um over the SRAM edges on either side, with four sites between neighbours for the
inverters behind their ``QN``, about 31 rows. Only every third row takes them, so that each
block stands about 25 um tall and the 512 nets that reach it from the crossbar edge arrive
at many heights (run B20; packed into 7 um they overflowed global routing there). They are
held while global placement runs and then released to legalization and repair. An inclusive fence for the same registers
made global placement diverge (``GPL-0305``). Each block overhangs the SRAMs on both sides
of its channel alike. The east block, shifted west by its overhang so that it ended at the
last SRAM's halo, took the global-route overflow off that SRAM's pin corner and put more of it
on the third SRAM's (run B26), so the shift was dropped.

Read output registers at the crossbar edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read data outputs have 322 ps from the bank's mean clock arrival to their pins (Port
budgets). Left to the placer, their registers stood up to about 107 um from the pins
(``rd_line[77]_reg`` at x = 47 um in run B29), and after global-route repair that output still
missed by 84.1 ps, so B29's global route ended short of the route gate. From run B30,
``flow/hsp_bank/global_place.tcl`` finds the register behind each ``rd_*`` port (through
buffers and inverters) and places it before global placement in the row nearest its pin among
the rows that reach the east edge, in the first free place from the edge inward, with
``mouth_spacing_sites`` sites between neighbours; a row whose free place lies deeper counts as
further away (four times its depth). They are held during global placement and released to
legalization and repair like the mouth blocks. Packed against the edge (B30, within 4.5 um of it),
they left 478 overflowed edges in global routing (B29: 53), 170 of the 225 congested windows within
17 um of the edge and 206 of them horizontal, where the registers' cells and the fill inputs crowd
the last rows before the pins. Started 10 um in from the edge (``read_register_edge_gap_um``,
probe B31, up to 14.5 um deep) they left 36, and the tree stage ended at -5.9 ps instead of
-33.8 ps. The wire of about 100 um that they leave behind lies on the path from
``release_commit_line``, which has the whole cycle.

Registers held at a routed run's places
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the level names ``register_seed_file`` (the bank, from run B43), its global placement
holds every register and clock gate that the file names at the file's place and orientation,
after the mouth blocks and the read output registers are placed, and releases them to
legalization and repair with those. A register that the file does not name is left to the placer.
``flow/scripts/register_places.tcl`` (``make register-places-LEVEL PLACES_ODB=... PLACES_RUN=...``)
writes the file from a placed database; the bank's ``flow/hsp_bank/registers.places`` holds the
7,412 registers and clock gates of B41's placement, and the place stage hashes it. The bank with
both tag port repairs, a netlist a few cells away from B41's, was placed three times without it
(B42, B43p1, B43p2: 377, 147 and 273 overflowed edges in global routing against B41's 77), and
its release check's worst paths ran from the two ``release_read_way`` registers, which the placer
had put 40 um from their first loads. Held at B41's places, it overflowed 112 edges and passed the
route gate at -12.0 ps and +15.0 ps (probe B43p4), and 132 edges with the via thinning (B43).

``commit_register_place`` puts the release's commit registers in the mouth blocks beside the read
registers that feed them (``mouth``) or beside the read output register that each feeds at the
crossbar edge (``edge``); the bank does not set it. Probes on B42's netlist: ``mouth`` took the
congestion off the ``release_data_line`` nets (1 congested window of 340, B42: 191 of 551) but
ended global route at -75.0 ps; ``edge`` ended it at -1.7 ps with 273 overflowed edges.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

Rows are cut 2 um around every macro, which keeps standard cells 2 um away from
them. The three SRAM channels carry soft placement blockages between the halos, up to
the top of their SRAMs. Global placement had filled the channels with logic of every
kind, and 1,300 to 2,000 nets crossed each channel mouth that offers about 650 tracks.
The blockages are soft, so that legalization and repair can still place the hold
buffers beside the SRAM pins. Partial blockages at half density over the channels had
made detailed placement fail on 744 cells (``DPL-0036``).

Global placement may also fill only a share of each window in ``place_density_windows``
(``flow/hsp_bank/global_place.tcl``; the blockages are removed once it has run, since
``check_placement`` counts the taps inside them). The bank keeps one, 40 % over the window above
the last data SRAM and the tag channel's mouth (x = 85 to 115 um, y = 80 to 120 um), where B22's
router left most of its markers. That window pushed its cells west, over the mouth of the second
data channel: in B33's routed placement the 10 um bins there (x = 60 to 80 um, y = 90 to 110 um)
held 61 to 72 % of cells, the bank's densest, and the router's first pass left 5,931 of its 11,454
markers above that channel and 35 of its last 47 at the channel's top corners. B35 added a second
window at 50 % over it (x = 58 to 85 um, y = 86 to 125 um). Its placement thinned those bins to
32 to 47 % and global routing left 27 overflowed edges (B33: 51), but the release registers'
logic was drawn apart: after three repair rounds setup read -40.3 ps, on a path from
``release_read_way[1]`` through a chain of twelve repeaters to ``release_data_slot_match``, and
hold -11.8 ps, so the route stage's gate stopped it. The bank keeps the one window.

Pins
~~~~

Every crossbar pin (all ports except ``clk``, ``rst_n`` and ``scan_*``) is on the
east edge, which faces the spine, on M4. The line buses stand level with the band above
the data SRAM row (88.2 to 152.3 um, 1,336 tracks for 1,024 pins), and the channels of
the tag pipeline below them, beside the pocket above the tag SRAM (51.0 to 84.2 um, 692
tracks for 248 pins). Each group is spread evenly over its tracks. Line pins beside the
pocket drew their registers into it. From north to south:

=====  ===========================================================  =====
order  pins                                                         count
=====  ===========================================================  =====
1      ``fill_line``, ``rd_line``                                   1,024
2      ``fill_valid``, ``fill_set``, ``fill_way``, ``fill_poison``  10
3      ``rd_valid``, ``rd_cancel``, ``rd_poison``, ``rd_slot``      10
4      ``rel_*``                                                    16
5      ``ready_*``                                                  16
6      ``arrive_*``                                                 9
7      ``rsp_*``, ``rsp_credit``                                    18
8      ``snp_*``, ``snp_credit``                                    59
9      ``fetch_*``, ``fetch_credit``                                48
10     ``retry_*``                                                  8
11     ``look_*``, ``look_credit``                                  54
=====  ===========================================================  =====

Within a channel a bus runs from its highest bit in the north. In the line buses, for
bit j from 127 down to 0, and for SRAM k from 0 to 3, the pins ``fill_line[128k+j]``
and ``rd_line[128k+j]`` are adjacent.

``clk``, ``rst_n`` and ``scan_en`` are on the south edge at the middle of the core,
on M5. ``scan_in[k]`` and ``scan_out[k]`` are on the south edge under the quarter of
the core that chain k covers, 1.92 um apart. Those of chain 3 lie under the tag SRAM,
which their M5 wires cross.

Power grid
----------

======  ===============================================================
layer   shapes
======  ===============================================================
M1, M2  rails on every row boundary, 18 nm, connected to each other
M5      VDD and VSS straps, 120 nm wide and 72 nm apart, pitch 5.4 um,
        over the whole core and the macros; these are the bank's supply
        pins
vias    M2 to M5 stacks at every rail crossing, M4 to M5 where a strap
        crosses a fakeram supply bar
======  ===============================================================

The bank has 0.5 % of the 3 % IR-drop limit, 3.5 mV of the 0.7 V typical supply,
and is fed from the top on its M5 straps. The grid was sized by hand with the
platform's resistances (M1 70.4 and M2 46.2 ohm/um at 18 nm, 17.2 ohm for V1 to V3 and
11.8 ohm for V4), taking 4 mW for each SRAM and, until the workload gives a figure,
20 mW for the logic:

* the logic draws 28.6 mA over 14,650 um2 of cell rows, 1.06 uA for each um of VDD
  rail, and the rail (M1 and M2 together, 27.9 ohm/um) drops 0.11 mV midway between
  straps 5.4 um apart,
* each M2 to M5 via stack carries 5.7 uA through 46.2 ohm, 0.26 mV,
* each data SRAM draws 5.7 mA through about 330 V4 cuts under its three VDD straps,
  0.2 mV.

The sum, about 0.6 mV or 0.09 %, leaves a wide margin to the bank's share. The strap
pitch is not widened, so that every data SRAM keeps three straps of each net. The
straps take about 7 % of the M5 tracks, which over the SRAMs is the only signal layer.

Scan
----

At the end of the floorplan stage, ``flow/scripts/scan_swap.tcl`` replaces every
``DFFHQNx*`` with ``SDFHx1`` of the same threshold, keeping D, CLK and QN, and ties SE
to ``scan_en``. ``scan_replace`` is not used, because it crashes on this kit. Both
flops have only QN, so the chains invert at every stage.

After global placement, ``flow/scripts/scan_stitch.tcl`` stitches the chains by
location. The scan flops are sorted by x and cut into four quarters of equal count,
one chain each. A chain runs north through the west half of its quarter and back
south through the east half, in bands of ten rows whose direction alternates, so
that it starts at ``scan_in[k]`` and ends at ``scan_out[k]`` on the south edge. Within
each half the flops are grouped by clock net, the groups taken in order of their mean
height, so that a chain steps from one clock gate's registers to another's only between
groups (65 of the bank's 7,240 scan links in run B20, from 3,157 when stitched by location
alone). The tie cell that drove the scan outputs in the RTL is removed. The placed bank has
four chains of 1,918 flops.

Up to run B23 and T19 the band order sorted each group by x alone, because the two sorts were
nested the wrong way round. The bank's scan links then added up to 114.8 mm (332 links over
50 um) where band order gives 16.7 mm, and the top's to 814 mm, whose 5,304 links over 50 um
took about 12,400 repair buffers at placement. The floorplan check now measures the links
(mean at most 4 um, at most 0.5% of them over 50 um).

Placement
---------

Global placement is timing-driven and routability-driven at a target density of 0.62,
with one site of padding on each side of every cell. While it runs and during ``repair_design``, LVT
and SLVT cells are not used, so that RVT stays the base threshold. Timing repair may
then use LVT and SLVT on the critical paths. After stitching, a ``BUFx2`` is put on
every port, ``repair_design`` fixes slew, capacitance and fanout with a 20 % margin,
timing repair runs with a 10 ps setup margin, and the cells are legalized. WNS and TNS
are reported at SS with the functional SDC and placement parasitics
(``reports/3_place_setup.txt``), together with the cell mix by threshold.

Clock tree
----------

The clock tree is built on the placed design by ``flow/scripts/cts.tcl`` with RVT
buffers only (``BUFx4``, ``BUFx8`` and ``BUFx12``, a ``BUFx12`` at the root), in
clusters of at most 30 sinks and 50 um. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), whose resistance of 19 ohm/um is well below the
platform's average clock figure of 51 ohm/um, and they are routed on M4 and M5. The
tree gets no non-default rule, because timing repair after the tree can stop on one
(``ODB-0445``).

The tree builder puts every sink with an insertion delay (the clock gates, and any
macro) on a tree of its own that is balanced against the registers. The SRAM clock
pins on that tree were clocked well ahead of the registers, which costs hold buffers
on every SRAM input. The stage therefore disconnects every macro pin on the clock
port's net before the tree is built (``clk`` of the SRAMs, ``wclk`` and ``rclk`` of the
register files), and finds for each the leaf net nearest to its pin among the leaves
that no clock gate drives, since the SRAMs take the free-running clock. Up to run B27
the pin joined that leaf. A macro clock pin takes 25 fF, about as much as 40 register
clock pins, and the leaves that carried an SRAM reached 84 ps of clock slew at TT against
the specification's 60 ps (B27 at sign-off: 105 pins over, worst the line-state
registers on the last data SRAM's leaf). From run B29 each macro clock pin gets a
``BUFx12`` of its own at the row site nearest the pin, fed from the net that feeds the
chosen leaf's buffer, so that the macro is clocked at about the leaf's arrival and the
leaf keeps its registers' load alone. From commit 4f69cda that site is the nearest one outside
every macro's halo and within 0.5 um of a strap that crosses its row outside every halo
(``flow/scripts/macro_clock_site.tcl``): B31's worst drop (0.540 %) stood on two SRAM clock
buffers 4 um from the nearest strap that fed their row, and B32v's (0.628 %) on the tag SRAM's
buffer, which the ECO round had moved beside a strap that crossed its row inside the SRAM's halo,
where the macro grid leaves the core grid no via. Run B33 is the first with this tree stage.

Every repair after the tree leaves the tree alone. B27's setup repair at global route
swapped five of the bank's root buffers (``clkbuf_0_clk``, ``delaybuf_10_clk`` to
``delaybuf_13_clk`` and ``clkbuf_1_1__f_clk``) from RVT to SLVT, which clocked the half
of the tree below them about 100 ps earlier: the lookup entries' port registers arrived
at 344 ps at SS on B27's extracted layout, where the tree stage had left them at 450 ps
on placement estimates, and port skew at sign-off read 82.7 ps against 44.45 ps.
``protect_clock_tree`` (``flow/scripts/setup.tcl``) therefore marks every buffer and
inverter reached from the clock port, through the clock gates, dont_touch before each
repair of the tree, global-route and ECO stages, and each of those stages stops with an
error if a repair has still changed one of them (``report_clock_changes``). The ECO
stage's own sizing of tree buffers for clock slew runs before the mark.

After the tree, design repair runs where the level caps wire length (the bank,
``max_wire_length_um``) or asks for it (``cts_design_repair``, the top from commit 3f0b25f). The
tree stage copies each wide clock gate and connects every copy's scan enable to the original's
net, after the placement stage's design repair, and the top had no design repair after that:
T30b's sign-off found 1,549 pins over the slew limit at SS, the worst the copies' SE pins (47 on
one ``BUFx2`` over 297 um, 1.171 ns).

A hardened block (any macro that is not a kit SRAM or register file, here ``hsp_bank``
at the top) carries its own tree in its views, and its registers are clocked that
insertion delay after its clock pin, so the pin must lead the top's registers by it.
The stage takes the insertion delay as the block's mean register clock arrival at SS,
which the block's views stage writes beside its views (``hsp_bank_clock_SS.txt``), since the
block's port budgets count from that mean. Where the file is missing it takes the midpoint of
the view's ``min_clock_tree_path`` and ``max_clock_tree_path``; for B27 that midpoint was
354.0 ps against a mean of 359.5 ps. Each block pin gets a ``BUFx12`` at the row site nearest to it,
fed from the free-running tree net whose estimated arrival at the pin comes nearest to
the top registers' mean arrival less that delay. The estimate is then corrected by the
arrival measured at each pin, and the tap is chosen once more. The log lists each pin's
arrival at SS and FF against its target.

At the top the stage takes three more steps. The clock gates' own tree is clustered by
``cts_gate_clustering`` (10 gates within 50 um) and buffered every
``cts_buffer_distance_um`` (100 um), settings that the bank does not give. The tree
builder's own clustering had grouped the 183 gates of the top four at a time over up to
309 um, and the register tree was then delayed to match them (run T12). Where hardened
blocks are present, blockages cover their columns while the tree is built, because the
columns have no rows, and the tree buffers are legalized with the placement stage's
displacement limits (``detailed_place_displacement_um``) before the block taps are
chosen and timing is repaired. Also where hardened blocks are present, every clock gate
with more than 64 registers is copied before the tree is built, with the same inputs, and
each copy drives a band of about 64 of its registers. Below a gate of 512 registers the
tree builder puts two or three levels of buffers, and the gate was clocked up to 390 ps
ahead of its registers, which its enable could not meet (runs T14 and T15).

Where hardened blocks are present, every sink of the clock port's net also hangs on a root
buffer of its slice (west strip, spine or east strip) before the tree is built, placed at the
centroid of the slice's sinks. The root is a ``BUFx16f``, a master outside the tree's buffer
list, because the tree builder skips a net that already holds one of its own buffers. Without
the slice roots the builder's H-tree put its branch points in the spine, next to the blocked
columns, and one spine buffer fed leaf buffers along a strip over up to 570 um of wire. The
leaf stages on such nets took up to 337 ps at placement and 655 ps on global-route
parasitics, and hold at the scan inputs missed by 440 ps (runs T20 and T21). After the tree,
the loads of any clock net that lie across a column from its driver are moved to one
``BUFx12`` repeater at the near edge of their slice, so that the crossing wire drives a single
pin. With the slice roots this finds two nets. The builder pads the register trees with delay
chains to match the gated branches. In run T21 the mean insertion delay was 1.39 ns at SS and
the output queue's clock gates were clocked up to 750 ps ahead of the registers that drive
their enables. In T21 the first part of each split gate stayed where the placer had put it for
all of its registers, and its first buffer saw 612 ps of slew; each split gate now moves to the
centroid of the band that it keeps. In run T22, with that change and the gate delays below
applied to split gates as well, the mean insertion delay was 1.02 ns at SS.

After the tree the SDC is read again with ``clock_tree_built`` set, so that the port
delays count from the registers' mean clock arrival (``at_mean_arrival``). Where hardened
blocks are present, the clock is first set as propagated and timed, and only then is the
SDC read. Read while the clock was still timed as ideal, it took as its reference a
register 100 ps ahead of the mean at SS on the tree of run T15, so every output budget was
100 ps too tight and every input budget as much too loose.

Where hardened blocks are present, a clock gate whose enable misses setup before repair gets
a chain of ``BUFx2`` cells on its clock pin. Split gates were left out until run T21, where the
output queue's parts were clocked up to 680 ps ahead of the register tree and their enables
missed by 426 ps after repair; from run T22 they take part. The chain is worth the
miss and the setup margin, but no more than the setup slack of the paths from the gate's
registers less that margin, and no more than the hold slack at their data pins less the hold
margin. It is measured and lengthened in up to three rounds. The tree builder ignores
latencies set on pins, so the delay is built this way. The gates concerned are those of the
west port's response and snoop queues, whose enables come from spine and port registers that
the register tree clocks late. Without the hold limit the chains reached 400 ps, and hold
repair then inserted only 60 buffers and stopped at -86 ps (run T16).

Sign-off holds every register on a port path within 5 % of the period (44.45 ps) of the
mean clock arrival of those registers. Nearly all of the bank's 1,593 port registers sit
below clock gates that drive port registers only: the fill gate (521 input registers), the
line output gate (521 output registers) and the gates of the four lookup and four snoop
entries. The tree builder balances gated branches coarsely, and on B24's extracted tree the
fill registers arrived about 75 ps after the line output registers and about 100 ps after the
entries. Where a level sets ``port_clock_window_ps``, the stage sources
``flow/LEVEL/port_clocks.tcl`` once the constraints have been read again. The bank's finds
the port registers through the buffers and inverters behind each port and takes their mean
arrival at SS as the target. A gate whose port registers arrive early on average, by more
than the window, gets ``BUFx2`` cells on its clock pin (about 30 ps each), and a gate whose
registers arrive late is fed from the free-running tree net that brings it nearest the target.
Then every leaf that drives only port registers, and every port register that the tree builder
hung on a branch net, gets ``BUFx2`` cells ahead of it where it arrives early. Late leaves are
left alone, since the early ones raise the mean. On the tree of run B26 this took the port
register furthest from the mean from 51.5 to 21.8 ps, with 14 buffers ahead of leaves and 16
on single registers.

The balancing itself is shared by the levels (``flow/scripts/port_balance.tcl``); each
level's ``port_clocks.tcl`` only collects its port registers. The top sets
``port_clock_window_ps`` too. Its port registers are those on the banks' port paths, reached
from each bank pin through up to eight combinational cells: forward from the bank's outputs to
register data pins, and back from its inputs to the registers that drive them. Their target is
the top's mean register arrival, at which each bank's clock pin was set, since the banks' port
budgets count from it. In run T22, without this step, the crossbar's line data registers,
which take the banks' read data, were clocked up to 93 ps ahead of the top's mean register
arrival (1,023.9 ps at SS), and setup after the tree was -174.7 ps on those registers. On the same placement with the step
(probe T23) the 1,692 port registers went from 927.8 to 1,037.7 ps to 1,009.8 to 1,041.7 ps at
SS (mean 1,023.8 ps), with 68 buffers ahead of leaves and 317 on single registers, and setup
after the tree was -101.4 ps.

Where a level sets ``max_wire_length_um``, design repair after the tree puts repeaters on
every net longer than that, and so does the global-route stage. The bank's fill registers
stand at the channel mouths, 85 to 135 um from their pins on the east edge, and each was
driven by its port buffer alone. After detailed routing 222 of their pins were over the
320 ps slew limit at SS, up to 1.07 ns where a net detoured around the last data SRAM (run
B24). The bank caps nets at 60 um, which put 2,283 buffers on 2,061 nets of run B26.

Setup is
repaired at SS with the 10 ps margin, and hold at SS and FF together with the
``hold_margin_ps`` of 6 ps. The fakeram inputs need about 50 ps of hold, which the
repair meets with buffers in the SRAM channels. The kit's list of cells not to use bars every
cell named ``*xp*``, and with it the delay cells ``HB1xp67`` to ``HB4xp67``, so hold repair
strung ``BUFx2`` chains: B33's tree stage inserted 1,846 hold buffers, and 2,815 buffers and
inverters stood in the chains beside the SRAM inputs, most of them in the channels whose
mouths hold most of the router's markers. Where a level names ``hold_delay_cells`` (the bank:
the four RVT delay cells), hold repair may use them, and only it (``repair_hold`` in
``flow/scripts/setup.tcl``): setup and design repair still find them barred. On B31's
placement the repair took ``HB4xp67``, and B34's tree stage inserted 852 hold buffers, with
1,977 cells in the SRAM chains. Cells are then legalized again, within
``detailed_place_displacement_um`` where the level sets it.

The flow times ``scan_en`` as data only for hold from this stage on. Sign-off holds
``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so it never times it as data. The
clock gates, however, are clocked about 250 ps ahead of the registers, and their
``SE`` pins, reached through the ``scan_en`` buffer tree, cannot meet the crossbar
input budget. The repair and finishing stages after placement set
``set_false_path -setup -from scan_en`` for that reason. The views stage leaves it out
(Views for the top).

Routing
-------

Routing is two stages. ``flow/scripts/global_route.tcl`` routes the bank's signals on M2 to M5
and its clocks on M4 and M5, so nothing of the bank lies above M5. The top routes signals on M2
to M7 and clocks on M4 to M7 (``clock_min_routing_layer``). Kept to M5 and above, a clock net
across a bank column went round the line buses' crossing over the die's north end on M6 (run T21). Global routing keeps
95 % of the M3 tracks (adjustment 0.05), 90 % of M4 and M5 (0.10) and 75 % of M2 (the
platform's 0.25). M3 is the vertical layer nearest the pins, and with M5 it is the only
way out of the three SRAM channels, whose mouths must pass about 520 nets each. M4 and
M5 carry no cell pins, and the bank's 1,024 line pins fill 77 % of the M4 tracks along
their stretch of the edge. M2 is where the cells' pins are reached. Global routing has
ten iterations and keeps whatever overflow is left (186 edges in run B21), since 50
iterations left no less in run B18. Where a level sets ``global_route_corner_adjustment``, the
global router plans with fewer M2 and M4 tracks in a small area at each data SRAM's pin-side
top corner (region adjustments in ``flow/scripts/global_route_settings.tcl``); the detailed
router still sees every track there. In B37 (half the tracks, 4 um either side, 3 um high) no
marker stood at the second channel's corners after the tenth pass, against 134 in B34, while
the band above them held 313 against 176.

Design repair and then setup and hold repair run on global-route parasitics at SS and FF,
each round followed by legalization, an incremental global route and a new estimate.
Legalization and rerouting undo part of a round (run B20), so there are up to three
rounds, and the loop ends early once both slacks are met. A level can set fewer with
``global_route_repair_rounds``. The top sets none in its first full pass, since design repair
alone on the whole top ran past 30 minutes in run T21 and T20's first round past three hours,
so the top is routed with the repair of its tree stage only. A level may repair setup here
with a wider margin, ``global_route_setup_margin_ps``. The bank uses 30 ps, because B24 lost
63 ps of setup between global route (+10.1 ps after repair) and extraction (-52.8 ps). Hold
likewise takes ``global_route_hold_margin_ps``: the bank uses 15 ps, because B33 met hold at
global route with the 6 ps of ``hold_margin_ps`` and missed it at sign-off by 7.7 ps at FF, on
scan links between the release registers. The
stage writes ``5_1_global_route.odb`` and the guides ``5_1_global_route.guide``.

Where a level has hardened blocks and sets ``global_route_block_clock_taps``, the stage taps
their clock pins again on global-route parasitics before any repair (``retap_block_clocks`` in
``flow/scripts/block_clocks.tcl``). No level sets it at present: in run T27 the step moved the
taps in three passes, but the setup repair after it stopped at once with ``EST-0104``
(inconsistent parasitics state), which was not resolved, and on T27's tree the banks' pins lay
within -37 to +51 ps of their targets on global-route parasitics anyway (717 to 805 ps for 754 ps,
the top's registers' mean having moved from 1,024 to 1,111 ps).
In T24 the tree stage set each bank pin within 20 ps of its target on placement estimates,
about 650 ps at SS, but on global-route parasitics the pins came at about 954 ps while the
top's registers came only about 110 ps later than before, since the bank taps hang on long
nets across the bank columns; the banks were then clocked about 170 ps after the top's mean,
and their read data missed setup by up to 338 ps. Each pin further than 15 ps from its
target moves to the free-running tree net whose arrival, with the stage measured from the
old tap and 0.35 ps for each um of added distance, comes nearest; the routes and parasitics
are renewed after each pass, and there are up to three passes.

A level may mend hold at its endpoints instead of by ``repair_timing -hold``
(``global_route_hold_repair endpoints``, ``flow/scripts/hold_fix.tcl``). On the top's
global-route parasitics that command never left its first iteration in 38 minutes (T24:
953 endpoints at -58.0 ps, most of them scan inputs behind balanced port registers). The
step takes every data and scan input of a flop and every input of a macro or hardened block
whose hold slack at any loaded corner is under the hold margin, and puts a chain of
``BUFx2`` cells at the pin, as many as the miss needs at 10 ps a cell (the fast corner), but
no more than the pin's setup slack less the setup margin and 20 ps allows at 25 ps a cell
(the slow corner). The cells go in on placement estimates: inserted on global-route
parasitics, each one had its nets routed again at once, and the first round of T27 (704
endpoints) ran 25 minutes without an end. The global router then routes the new nets once,
the cells are legalized, and the step measures again on global-route parasitics, up to three
rounds. A round stops inserting after 15 minutes and reports how many endpoints it left. The
top uses the step from run T27 on.

Detailed routing starts only from a design that is nearly met: with setup worse than
-45 ps or hold worse than -10 ps after repair, the global-route stage stops with an
error, so that the paths and the congestion can be read first. A level can set another
gate in ``flow/LEVEL/route_gate.tcl``, with its reason there. The top's first full pass
routes whatever its slack (T21: -490.3 ps setup and -117.4 ps hold on global-route
parasitics), so that its GDS and full sign-off reports exist, and every miss stays open.

``flow/scripts/route.tcl`` reads the global-route database and guides and routes in
detail. A level may run a step of its own first, ``flow/LEVEL/pre_route.tcl``. At the top,
pin access did not reach every bank pin through the bank's bloated abstract (record T21); the
views now use the abstract described under the views stage. In run T22 every M4 pin of the
banks then lay 6 nm off the top's M4 tracks, pin access found via access points only, and the
router found no path for 26 nets on the east edge of the two west banks, whose pins share one
M5 track (DRT-0255, 14 minutes into the first pass). The top's ``pre_route.tcl`` therefore
moves each bank by the least step in y that puts its M4 pins on the tracks (-42 nm for the
north banks, +6 nm for the south ones). Only y changes, so the top's vias stay on the banks'
upright M5 supply pins. The register files' M4 pins lay 6 to 24 nm off the tracks too, and
T30's first route stopped on three pins of the slot table (DRT-0255); since commit 576fd7b each
register file moves by the least step in y that centres its pins on the tracks, with the V4 vias
that join its M4 supply pins to the grid's M5 straps. The bank's ``pre_route.tcl`` guards the core
grid's via stacks (``flow/scripts/pdn_guard.tcl``). Each stack draws an M3 pad 90 nm wide and an
M4 pad 24 nm high, and neither lies on the routing grid: the M3 tracks beside a pad overlap it by
3 nm or pass 3 or 9 nm from it, and the M4 tracks beside one overlap it by 12 nm or pass 12 or
18 nm from it, against the kit's 18 nm and 24 nm. A wire on such a track may pass between two pads
of a strap but not beside one. The router holds those rules and yet leaves such wires where it
is crowded, as spacing violations and shorts to the pads' edges; the whole-die wire check
measures the M3 ones as M3.S.1 markers, which sign-off's deck does not count since a pad's end is
34 nm long (Sign-off, Wire check). The stage therefore puts one routing obstruction for each pad
and layer over the wires of every track that would touch the pad or come within the layer's
spacing of it, along the pad and that spacing either side (8,756 on M3 and 8,756 on M4 in the
bank), so that the router never tries the place; the tracks next to it stay free at exactly the
spacing. The router's pin access finds access points for all 155,037 cell pins of the bank with
the obstructions in place, as without them. The global-route stage lays the same obstructions
before global route and its repair rounds (``global_route_pdn_guard``) and removes them before it
writes its database, so that the guides are planned on the tracks that the detailed router may
use; global route counts them as 1.2 % of M3's and 1.3 % of M4's resources (run B49). ``post_route.tcl`` removes them after detailed
routing, so that no later stage, view or GDS carries them. The top's route runs five passes
(``route_passes`` 4): in T22 the first pass took 50 minutes on twelve threads and the second
went at the same pace, and in T30 the first two took 43 and 48 minutes and the next three 5 to
8 minutes each (46,908 to 3,268 markers), so that five passes leave time for the GDS and the
sign-off run in one working session. The detailed router stops after 12 passes, since in run B21 each pass after the
tenth took 7 to 14 minutes, mostly on one thread, for about 5 % fewer markers. A level may
allow more in ``route_passes``. The bank allows 20, because B24's router was still taking
markers off when it stopped (163, 91 and 85 after passes 10 to 12), at one to two minutes a
pass. Its markers
are in ``reports/5_route_drc.rpt``, and after each pass in ``reports/5_route_drc.rpt-N.rpt``. ``check_antennas`` runs after routing, but the ASAP7
technology LEF has no antenna rules, so it can't find a violation.

ECO after routing
-----------------

``flow/scripts/eco.tcl`` reads ``5_route.odb``, or the database that ``ECO_SOURCE_LEVEL`` names
in ``flow/flow.mk`` (``5_2_vt_eco`` for the top, so that the round starts from the threshold
ECO's balanced tree), with SS, FF and TT loaded. It extracts the
routed block with the kit's ``rcx_patterns.rules``, as finishing and sign-off do, in a session of
its own (``flow/scripts/extract.tcl``), and reads the result for every corner
(``5_3_eco_source.spef``). Extraction takes the router's patches out of the database of the session
that runs it (the threshold ECO found the same, B31); with the extraction in the stage's own
session, the router's first pass stood at 595,802 and 706,182 markers after a tenth of T30's die
in two trials, and at 134 once the extraction ran apart (commit after 23f1bd4). The stage writes
``5_3_eco.odb`` before its last extraction, which also runs apart. The bank's trials that did not
converge (B25, B28, below) extracted in the stage's own session too. The clock-pin slew limit of the specification,
60 ps at TT, is not a Liberty or SDC limit, so the stage measures the slew at TT at the pins of
every clock net that a tree buffer drives, and sizes the buffer up one step (``BUFx4`` to
``BUFx24``) while its pins see more than 52 ps, in up to three passes. Where the level sets
``port_clock_window_ps``, its ``port_clocks.tcl`` then balances the port registers on the
extracted tree, with no estimate between its rounds. Slew, capacitance, setup at SS and hold
are then repaired, hold with 4 ps more than ``hold_margin_ps`` because hold inside
a block reads 4 to 6 ps worse in flat timing; ``eco_setup_repair 0`` leaves setup to the
threshold ECO (the top, whose reason is in its settings). A macro's own clock buffer that stands
inside a macro's halo, or more than ``macro_clock_feed_um`` (0.5 um) from the nearest vertical
strap of the lowest strap layer that crosses its row, moves to the nearest row site that meets
both (``flow/scripts/macro_clock_site.tcl``, which the tree stage now uses to place those
buffers): the rails are 18 nm followpins fed only where such a strap crosses them, and the
bank's worst drop in B31 (0.540 %) stood on two SRAM clock buffers 4 um from the nearest strap
that fed their row. Every cell that the repair neither added, resized nor moved is locked while
the others are legalized.

Only the nets whose pins changed or moved are routed again. Before repair the stage records
every cell's master, place and orientation and every net's pins. A cell that has only changed
threshold keeps its pin shapes, so its nets keep their wires. After legalization and the
incremental global route, which itself removes the wires of the nets that it reroutes, the nets
whose pins changed or whose cells moved lose their wires, and every net that still has wires
loses its guides. The router's first three passes then route only the nets without wires and
take the others as they stand, and from the fourth pass on it mends markers anywhere. With
guides on every net, the router had assigned tracks to all of them on top of the old wires,
ended its first pass at 3.3 million markers and broken 5,863 nets (run B25). If the router
stops with ``DRT-1231`` (a pin without an access point), the wires of the nets named in its
message are destroyed too, the guides of the nets without wires are read back from
``5_3_eco.guide``, and it runs again, at most three times. The router takes the level's
``route_passes``. The stage extracts the result once more, reports slack, slew and clock nets
over 60 ps at TT, and writes ``5_3_eco.odb``. Fill is put in by the finish stage, so the ECO
stage has no fillers to remove. Its retry on DRT-1231 reads the cell from the router's own
output, kept by ``utl::teeStringBegin``, since the error that the router raises names only its
message number; before that change the retry found no net, and B32's first attempt stopped in
its fifth router pass on ``fill_line_in[365]_reg/SE``.

The stage has not yet converged on a routed database. On a copy of B24's (run B28) it sized up
29 clock buffers, brought the port register furthest from the mean from 67.2 to 50.1 ps with
gate moves alone, and added 2,348 cells (2,042 repeaters and 294 hold buffers among them) and
resized 107. The incremental global route had removed the wires of 4,793 nets, and the
router's first pass stood at 1,930,536 markers, spread over the whole block, when it had done
80 % of the block after 29 minutes, so it was stopped. ``make finish-hsp_bank
FINISH_SOURCE_hsp_bank=5_3_eco`` finishes from the ECO round instead, once that converges, and the
ECO stage is run on its own with ``make eco-hsp_bank``. From B29 on the stage lifts the tree's
dont_touch mark for its own sizing and port-clock balancing and sets it again before its repair.

``eco_full_reroute 1`` destroys every wire after legalization and routes the whole block again,
globally with the global-route stage's settings (``flow/scripts/global_route_settings.tcl``) and
then in detail. On B31's threshold ECO (run B32) the round with kept wires stopped twice on
scan-enable pins of cells it had not touched (``DRT-1231``), which the router's passes that mend
markers anywhere took up without guides, and stood at 1,044 markers after eight passes; routed on
the incremental route's guides the block came out at 57 markers with setup at -316 ps; and routed
again after a full global route it came out at 71 markers with setup at -74.8 ps and hold at
-26.6 ps at FF, since the round's repair had been made on the old wires' extraction. Through the
threshold ECO that layout (B32v) met setup and port skew at sign-off, but missed hold, slew, DRC
and IR, so the round is in neither level's flow; ``FINISH_SOURCE_LEVEL`` still reads the
threshold ECO by default.

Where a level sets ``eco_slice_balance_window_ps``, the stage also balances the slices between
hardened-block columns and the blocks' clock pins on the extracted tree with chains of ``BUFx12``
cells (``flow/scripts/slice_balance.tcl``), and ``eco_timing_repair 0`` keeps the round to the
clock tree. The top's ECO round is not in its flow yet: on copies of T30's routed layout, with the
extraction still in the stage's session, the router's first pass stood at 595,802 markers after a
tenth of the die with the repair (11,288 nets to route) and at 706,182 without it (378 nets), and
both trials were stopped; with the extraction apart, the run without repair stood at 134 after a
tenth of the die. The legalization in the round takes the level's displacement bounds, since 66
repeaters over the bank columns found no row within the default reach in the first trial.

Repair route (tried, not a stage)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/route_repair.tcl`` takes the nets that the detailed route's last markers name,
destroys their wires, keeps their global-route guides, clears the guides of every other net and
runs the router again, so that it routes only those nets around the kept wires. When the router
stops with DRT-1231 on a pin without an access point, the nets of that cell lose their wires too
and it runs again, at most three times; the pin is read from the router's own output, kept by
``tee``, since the error that the router raises names only its message number. It is not a stage
of the flow. On B31's routed bank (62 markers naming 44 signal nets; cores 8 to 14 at seven
threads) the first attempt went from 1,207 markers to 108 in three passes and stopped on DRT-1231
at ``fill_line_in[297]_reg/SE``, a cell whose nets it had not touched; the second, with five more
nets unwired, reached 221 and stopped alike; the third stood at 296 after its ninth pass and was
stopped. Rerouting the marker nets alone therefore made the bank worse than the route it started
from, and B31 keeps its detailed route.

Threshold ECO
~~~~~~~~~~~~~

Finishing reads ``5_2_vt_eco.odb`` by default, from ``flow/scripts/vt_eco.tcl``, which changes
no wire. It extracts the routed layout with the kit's rules, as finishing does, and then, a
round at a time (at most ``vt_eco_rounds``, 12), finds the ``vt_eco_paths`` (200) worst setup
paths at SS whose slack is under ``vt_eco_setup_margin_ps`` (10 ps, since sign-off extracts the
layout again) and moves each cell on them one flavour faster, RVT to LVT and LVT to SLVT, by
``replace_cell``. A cell that only changes flavour keeps its footprint and pin shapes, so the
routed wires stay as they are. Tree buffers keep their dont_touch mark and are left alone, and
the stage errors if one changed. After each round, hold at SS and FF may not fall below zero or
below where it started; where it does, the round's swaps on the cells of the failing hold paths
are taken back. ``FINISH_SOURCE_hsp_bank=5_route`` finishes from the detailed route as it
stands. The timer names a bus bit plainly (``fill_line_in[260]_reg``) where the database holds
it escaped, and until B37 the rounds looked the timer's names up in the database as they were,
so that no register of a bus was ever swapped; B37's sign-off found such a register, RVT, driving
two pins over the slew limit. The rounds now look each name up escaped as well.

Where the level sets ``vt_eco_slew_target_ps`` (the bank, 288 ps, a tenth under the kit's
320 ps), two more rounds follow for slew: the driver of each net with a pin over the target at
SS or FF (``report_check_types -max_slew``, written to ``reports/5_2_vt_eco_slew.txt``) moves
one flavour faster, which drives harder on the same footprint; tie cells are skipped, and a swap
that opens a hold miss is taken back. The routed nets of B33's slew misses carried 2.6 to 3.5
times the wire capacitance that the placement estimate gave them, since the router had taken
them round the congested band to three times their half perimeter (``net13600``: 172 um routed,
120 um of it on M3), so no margin before routing would have caught them. On B33's routed
database the rounds moved 19 drivers and took the worst pin from 466 ps to 352 ps: a flavour
does not mend the worst of them, which need a larger cell.

Where the level sets ``vt_eco_slew_sizing`` (the bank), the drivers of the nets still over the
target after those rounds take the smallest larger cell of their family (the same name before
the drive, the same flavour and pins; registers and clock gates keep theirs), that brings the net under the target on the stage's extraction
(``flow/scripts/slew_size.tcl``), provided that the larger cell fits in free sites where it
stands, grown to the right or to the left, or moved along its row by up to 80 sites (4.3 um), so
that no other cell moves; where no cell meets the target, the one that gains most is taken if it
gains a tenth, and a size that opens a hold miss is taken back. Finishing adds the filler cells
later, so the free sites are still empty here. The sizes and shifts go to
``5_2_vt_eco_sizes.txt``, and the second session makes them on the routed database and then runs
the detailed router on it again, with the global route's guides (``vt_eco_route_passes`` passes,
5 by default, or ``VT_ECO_ROUTE_PASSES`` from the environment where a run must end sooner). The sized cells' nets lose their wires first: kept, a wire may end where the new cell's pin no
longer reaches, and the router, which mends spacing on kept wires, does not check that they
connect (run B34r, where ``place9359``, BUFx2 to BUFx3 in place, was left open to one load). The
router starts from every other wire as routed, routes those nets from their guides in its first pass, and works
on the markers that it finds in the passes after it, with its search and repair schedule
started afresh; the stage fails if a sized cell's net has no wire after it. The router reads
the global route's guides for every net, so its first pass works over the whole block: on B41's
routed database (128 markers) with B41's swaps and sizes it left 731 markers, and the next
thirteen passes took them only to 370 (probe in the record of B42), while on B37's route the
rerun had gone from 229 after its first pass to 9 after its sixteenth. On a route like B41's the
rerun therefore loses more than it mends, and the bank takes the threshold ECO without it
(``vt_eco_route_passes`` 0 in its settings, or ``VT_ECO_ROUTE_PASSES=0`` from the environment):
flavour swaps only, nothing sized, no wire changed. If the router stops with
``DRT-1231`` (a pin without an access point), the wires of every net of the cell that its
message names are destroyed and it runs again, up to ``vt_eco_route_attempts`` times (8 by
default); the pin is read from the router's own output, kept by ``utl::teeStringBegin``, and the
stage fails if such a net has no wire at the end. On B41's database the router stopped so at
``fill_line_in[156]_reg/SE``, a flop 45 um from the nearest sized cell, with the swaps alone,
with the sizes alone and with both, each time in its first pass between 80 and 90 % of the
block, and the second attempt went on. With the guides cleared on every net that keeps its
wires, as in the ECO round, it stopped on the same pin and its first pass left 1,067 markers, so
the guides stay on every net. Its cause inside the router is not known. A first trial on B34p's routed database, in place only, sized
four of B34's six slew drivers (INVx1 to INVx2; the two port buffers had no free site beside
them); their pins came from 317 to 400 ps to 218 to 285 ps on the flow's extraction, and the
five passes took the database from 106 markers to 60.

Where the level sets ``vt_eco_port_balance_window_ps`` (the bank, 20 ps), the stage balances the
port registers on the routed tree by the threshold of their clock cells
(``flow/scripts/port_vt_balance.tcl``, with the level's ``flow/LEVEL/port_registers.tcl``,
which the tree stage's balancing reads too). A round takes the port registers whose clock
arrives more than the window after the mean clock arrival of all registers at SS, the origin of
the port budgets and of sign-off's window, and for each the highest cell on its clock path
(buffer, inverter or clock gate) below which every port register is more than half the window
late; that cell moves one flavour faster. A round that leaves the furthest port register further
from the mean, or the worst hold at SS or FF below zero and below where it started, is taken back
and ends the balancing. Early registers can't be mended this way, since the tree has no slower
flavour than RVT. The step exists because the routed tree moves the port registers against the
tree stage's estimate by as much as 50 ps, one way or the other with the tree's shape (B33, B34,
B36). On B34's routed database (run B34p) four rounds moved five clock cells, the leaf above the
fill gate (to LVT, then SLVT), the fill tree's second branch, one delay buffer and one fill leaf,
and took the furthest port register from 63.0 ps to 26.7 ps on the flow's extraction, with setup
and hold unchanged; sign-off then read port skew at 27.2 ps at SS, 21.1 ps at TT and 25.4 ps at
FF, against 58.8, 47.6 and under 44.45 ps on B34 (excerpt ``runs/hsp_bank_b34p_signoff.txt``).

Where the level sets ``vt_eco_clock_balance_window_ps`` (the top, 15 ps), the stage first makes
the latest slice's clock tree faster (``flow/scripts/clock_vt_balance.tcl``). It averages the
registers' clock arrival at SS in each slice between the block columns, takes the slice with the
latest mean, and swaps, a step at a time, first the trunk that feeds that slice alone (the
hardened blocks' clock buffers may hang on it), then each level of the slice's tree from its root
(``clock_slice_*``) down, to LVT and then to SLVT, measuring after each step. It stops once the
slice is within the window of the latest other slice; a step that would take it more than the
window past that mean, or leave the worst hold slack at SS or FF below zero and below where the
step started, is taken back and ends the balancing. Clock gates are left alone. Its swaps join
the list that the second session makes, and the tree's dont_touch mark is set again before the
data rounds. The step exists because the slices can't be balanced after routing by adding cells
(see the top's ECO trials below), and on T30's routed tree the east slice came out 153 ps after
the others where the tree stage had estimated 42 to 62 ps: on a copy of T30's routed layout, five
buffers (the trunk to SLVT and the east root to LVT) brought it to 10.9 ps after the others and
hold from -107.0 to -85.9 ps (record in ``runs/top_placement.rst``). ``VT_ECO_SOURCE_LEVEL``
names another database to start from (``5_3_eco`` for the ECO round).

On B31's routed bank the stage's first form (commit 0398a48) swapped 117 cells in two rounds,
from -36.43 ps to +0.66 ps setup at SS, and then found no path under its margin: it handed the
margin to the timer in seconds, where the timer's commands read ps, so its margin was zero. With
the margin in ps (commit after 0398a48) it swapped 288 cells in its first round and 7 in its
second, from -36.43 ps to +11.29 ps, with hold at SS from 30.46 to 17.34 ps and at FF unchanged at
0.78 ps. Cells by flavour after it: 46,701 RVT (90.6 %), 2,144 LVT (4.2 %), 2,712 SLVT (5.3 %).

Finishing
---------

``flow/scripts/finish.tcl`` fills every row with ``FILLER`` and ``FILLERxp5`` cells of all three threshold flavours (the filler placer matches them by implant layer)
and writes ``6_final.odb``, ``6_final.def`` and ``6_final.v`` (fillers and taps
left out of the netlist). Decap cells are not used, because decaps put in after
routing can break spacing to the wires.

The GDS is streamed by KLayout with the platform's ``def2stream.py`` and the layer
map of the platform's technology file. The stage writes a run-time copy of that file
(``build/flow/LEVEL/klayout.lyt``) that names every LEF by its full path, because
the paths in the template count from the DEF's folder and the signal vias would be
lost. The kit has no layout for the fakeram and fakeregfile macros, so they stay
empty cells in the GDS (``GDS_ALLOW_EMPTY=fake.*``), and sign-off treats them as
black boxes.

The database, DEF and GDS are written before parasitics are extracted, because
extraction drops the router's patches. The SPEF (``6_final.spef``) comes from
``extract_parasitics`` with the platform's ``rcx_patterns.rules`` and is read for SS
and FF, each by ``read_spef -corner``. The final reports and
``reports/6_final.png`` come from that session.

Views for the top
-----------------

``flow/scripts/abstract.tcl`` runs once for each corner, SS, FF and TT, each in its
own OpenROAD session with only that corner's Liberty loaded. With several corners
loaded, every view would get the slow corner's clock-to-output times and hide hold
misses at the top. Each session reads ``6_final.odb`` and ``6_final.spef`` and a
run-time copy of the level's SDC without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driving cell into every arc. It
writes ``LEVEL_CORNER.lib``, and the SS session also writes the LEF abstract
``LEVEL.lef``. ``scan_en`` is left free, without case analysis or a false path, so the view
gives it a setup and a hold arc (integration notes, Views). Each session also writes the level's mean register clock arrival at that corner
(``LEVEL_clock_CORNER.txt``, from ``mean_clock_arrival clk``), from which its port budgets
count, for the tree of the level above. The LEF is written by ``write_abstract_lef`` without bloating, and
``flow/scripts/abstract_pins.py`` then moves each obstruction that overlaps exactly one pin on
its layer into that pin's port, since such a shape is the pin's own metal. With the bloated
abstract of B24 every pin lay under the obstruction of M1 to M5, and with the plain one the
``clk`` pin lay under its own wire, and in both cases the top's pin access found no access point
for one pin of every bank (record T21). The unbloated abstract leaves gaps on M1 to M5, so the
top's floorplan obstructs those layers over each bank but for 2 um along its crossbar edge and
its channel edge. This abstract passed pin access in a probe on T21's placement (from B24's
final database), and B27's views are written with it; top run T22 was placed, given its tree and
routed on them (record T22). With ``ABSTRACT_SOURCE=4_cts`` on the make command line the
views are written from the clock tree database with placement parasitics, so that
the top can start before the bank is routed. Such views are estimates, and they serve the top
only up to global route: their pins have no wire of the bank's own, so each M5 pin on the
channel edge is a 24 nm square at the edge, which the top's detailed router could not reach
(DRT-0255 on three pins of ``u_bank0`` in run T27; with an 83 nm stub on each, as the routed
bank's views have, the router passed that place).

An obstruction that overlaps two or more pins and lies wholly inside their column at the edge is
dropped by the same script. B31's abstract had seven such slivers on M4, 5 nm wide (x = 154.356 to
154.361 um) and up to 0.94 um long, across runs of neighbouring crossbar pins. B31's DEF has no
metal there: every M4 wire of the bank that reaches the crossbar edge ends at x = 154.356 um, so
the slivers come from the abstract's merging of shapes. One of them took the last access point of
``rd_line[375]`` in all four banks (DRT-0073 when T30's detailed route started). Moving the banks
in x by other steps than the route stage's 6 nm (0, 3, 9, 12 and 18 nm from the pin's outer edge)
only moved the failure to ``fill_line[127]`` or ``fill_line[383]``. With the slivers dropped,
pin access completed on T30's placement with the route stage's step (996 planar and 7,168 via
access points on the banks' pins). The flow's abstract stage, run again on B31's final database,
writes the same LEF byte for byte as the cleaned copy that T30 was routed on.

A database keeps the abstract that it was built with. OpenROAD does not take a master's
obstructions out (``dbBox_destroy`` leaves them), nor reads a LEF into a library that exists.
``flow/scripts/refresh_views.tcl`` (not a stage; the route and finish stages source it when
``REFRESH_BLOCK_VIEWS=1``) reads each view LEF from a copy under a library name of its own, one
that the database does not hold yet, and swaps every instance of the old master to the new one
of the same name, which keeps its place, orientation, connections and the module hierarchy.
T30's global-route database was routed so. Read again at finishing, it puts a block's final
abstract into a top that was routed on an earlier one of the same floorplan and pins, and
finishing then destroys the masters that no instance uses. A
first form wrote the database as DEF and read it back on the new views; that loses the module
hierarchy, so that names such as ``u_read_tracker/cell_0`` stand flat with a slash, and the flow's
timer found none of the units' nets in its own SPEF (STA-1650 after that route, whose threshold
ECO and finishing timed the layout without those parasitics). It was taken out, and that route is
not a run of record.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database and the level's settings to
the floorplan and scan targets of the specification. It is run by
``make check-floorplan-LEVEL`` or directly:

.. code-block:: sh

   env LEVEL=hsp_bank ODB=build/flow/hsp_bank/3_place.odb \
       openroad -no_init -exit scripts/check_floorplan.tcl

It prints one line for each check and exits with 1 on any miss.

=============  ====================================================
target         checked
=============  ====================================================
utilization    settings start at 0.54; synthesized cells and
               macros over the core give 0.54 within 0.005; placed
               utilization at most 0.70
outline        core width over height between 0.9 and 1.1
placement      every instance placed
macros         inside the core, fixed, not overlapping, signal pins
               on M4 tracks, no cell within the 2 um halo
data SRAM row  four SRAMs in one row from the west core edge,
               pins facing their channel (``MY R0 MY R0``), the
               middle pair back to back
tag SRAM       pins facing west, within 15 % of the core width of
               the east edge
pins           every crossbar pin on the east edge, each channel in
               one group along it, control pins on the south edge
scan           four chains, each from ``scan_in[k]`` through
               buffers and flops to ``scan_out[k]``, covering every
               scan flop, lengths within one flop, no flop
               without scan
layers         settings route up to M5; no pin or supply wire above
               M5; supply pins on M5
=============  ====================================================
