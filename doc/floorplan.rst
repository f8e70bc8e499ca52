Top floorplan and power grid
============================

The top ``akola_hsp`` is a rectangle of 1.6:1 built from five vertical slices, west to east. The
link enters on the west edge and the fabric on the east edge, so data crosses the die once in each
direction: fills from west to east through the west bank column, released lines from the spine
to the east edge through the east bank column. The construction follows the slice method of "A
Force-Directed placement algorithm with simultaneous Global Routing for Sea-of-Gates" (section
4.2): each slice is placed against the connectivity of the slices already placed, the first one
against the external connections alone, and routing space is reserved as each slice is added
(section 5). Here the west strip is the first slice, tied to the link pins. The bank columns reserve
their M6 and M7 tracks for the buses that cross them, and each strip and the spine reserve M7 for
their north-south runs.

The floorplan is written by ``flow/akola_hsp/floorplan.tcl``, which finds the banks, register files
and ports by name and takes every size from the bank abstract and the placement site. The sizes
below are those of the bank abstract of 154.368 x 154.464 um (run B31) and were read from run T30's
floorplan. A different abstract moves them by the same rules.

Slices
------

============== ============ ====================================================================
Slice          Width (um)   Content
============== ============ ====================================================================
west strip     74.646       ``u_west_port``, ``u_read_tracker`` (fill delay stages included) with
                            its two ``fakeregfile_128x64``, ``u_config``
west column    154.368      ``u_bank0`` (north, R0) over ``u_bank2`` (south, MX)
spine          59.976       ``u_crossbar``
east column    154.368      ``u_bank1`` (north, MY) over ``u_bank3`` (south, R180)
east strip     74.718       ``u_release_scheduler`` with its ``fakeregfile_128x64`` slot table,
                            ``u_line_out``
============== ============ ====================================================================

The configuration registers (``u_config``) are placed in the west strip, not with the schedule
channel in the east strip, because every one of their outputs (read limit, read opcode, drain time)
goes to the read tracker. The one path across the die is then the registered CONFIG write from the
release scheduler, which has two gate levels on each side of the wire. In the east strip the
registers would start the read limit compare and the drain counter compare on the far side of a
wire of about 400 um.

Every crossbar pin of ``hsp_bank`` is on the east edge of its own frame. The orientations turn that
edge toward the spine in all four places, and all four banks abut the spine, so each bank has the
same distance to the crossbar registers. The north and south banks of a column are mirror images
about the die centre line, which keeps the bank pins of one bit at the same distance from the
spine register that serves them. The clock, reset and scan pins of a bank lie on the south edge of
its frame, which faces the channel between the two banks of its column in all four placements.

Sizes
-----

The die height holds two banks, the channel between them and an edge margin of 4.05 um at the
north and south (the 4 um margin rounded up to whole rows and sites). The core height is the
largest whole number of 0.27 um rows within two banks and a 12 um channel: 1,188 rows, 320.76 um.
The channel then is 11.784 um, within the 12 um limit. The die is 328.86 um high.

The die width is 1.6 times the height, 526.176 um. Less the margins the core is 518.076 um wide,
which leaves 149.34 um for the two strips after both columns and the spine. The spine is 60 um
wide (59.976 um once each bank stands on the M5 tracks), and each strip takes about half of the
rest.

The spine was 40 um wide up to run T29, with strips of about 82 um. T29's global route left 531
overflowed edges, most of them in the spine's middle, where the bank channel meets it and the
four banks' fill and read buses turn into the crossbar. Run T30, the same netlist with a 60 um
spine, left 77, at a cost of 31 ps of setup after the global-route round on the paths that cross
the spine (the run records, "T30: probe with a wider spine"). The top's detailed route needs those
tracks more than the picoseconds: run T24 left 13,176 router markers after two passes with 227
overflowed edges, most of them in the spine's middle.

======================== ==================== ========================
Item                     Position (um)        Size (um)
======================== ==================== ========================
die                      0, 0                 526.176 x 328.860
core                     4.050, 4.050         518.076 x 320.760
``u_bank0``, ``u_bank1`` x 78.696 and 293.040 154.368 x 154.464, y from
                                              170.304
``u_bank2``, ``u_bank3`` x 78.696 and 293.040 154.368 x 154.464, y from
                                              4.056
bank channels            y 158.520 to 170.304 11.784 wide
spine                    x 233.064 to 293.040 59.976
======================== ==================== ========================

The register files have their pins on the west edge of their own frame (M4), and each faces the
logic of its strip. The two of the read tracker stand R0 against the east side of the west strip,
one above and one below the die centre line, 2 um from the bank column. The slot table stands MY
against the west side of the east strip, so that its pins face east toward the release scheduler
and the schedule pins, with its centre 42 um below the die centre line (``slot_table_offset_um``;
y = 105.6 to 139.2 um). Centred on the line, as up to T32, it faced the mouth of the channel
between the east banks (y = 158.5 to 170.3 um), through which the crossbar's lines reach the output
stage, and their repeaters stood in front of its pins: on T30b 305 of the 761 cells 2 to 6 um in
front of them were buffers, 171 of them on the crossbar's nets, 393 the scheduler's logic and only
37 on the file's own nets (``scripts/regfile_front.tcl``). Global placement may also fill only
half of the 15 um in front of its pins (``slot_table_front_window``). Probe T33 on this floorplan
left 380 router markers in front of the file after the second pass, where T30 had 4,293.

Placement rows exist only in the strips and the spine. The bank columns, with their channels and
the 4.05 um margins above and below the banks, hold no rows, so the channels stay plain. Rows stop
2 um (the macro halo) short of every bank and register file. Run T31 tried more room in front of
each register file's pin edge: the rows stopped 8 um short of it (the halo and
``regfile_pin_room_um``, 6 um) over the file's height and its halo, since in T30 the placer had
packed the release scheduler's cells to 73 % of the 5 um in front of the slot table's 208 pins,
where the router's fifth pass left 3,033 of its 3,268 markers. The cells then packed against the
cut's edge instead, and T31's router left 7,191 markers after five passes, 6,501 of them in front
of the slot table (x = 466 to 472 um and over the file itself), so ``regfile_pin_room_um`` is 0
and the rows keep to the halo, as in T30.

Global placement holds each unit to its slice by fences (``flow/akola_hsp/global_place.tcl``),
which it takes off once global placement is done. Repair and legalisation then move cells only
locally, and never across a bank column. A lane of 2.16 um along the west and east core edges stays
outside the fences for the few cells that belong to no unit, such as the west reset registers. The
reset registers of the spine and the east strip are inside the crossbar and the release scheduler,
so their fences hold them where their loads are. In T30 the release scheduler's cells packed at
about 80 % in the 4 um in front of the slot table's pin edge, where 3,033 of the route's 3,268
markers stood. Routability-driven placement and a lower stopping overflow were tried on it (probe
T32) and changed nothing there; neither is used. (This chapter said first that most of those
cells were the drivers and loads of the file's own pins; a count of them on T30b does not bear
that out, see above.)

The 512 fill spine registers (``u_crossbar/bank_fill_line``) are placed by the same hook in the
middle of the spine before global placement, 22 to a row in every other row, and released to
legalization and repair afterwards. Bit j of the fill line enters the north banks near their outer
edge and the mirrored south banks equally far from theirs, so its four pins span almost the whole
die height, and only a register at mid-height reaches both pairs over equal wires. Left to the
placer, most of these registers stood near the north end (runs T11 and T13 in the run records).

Pins
----

Pins are placed by script in an order derived from the data flow. On the west and east edges they
are on M4, on the north and south edges on M5.

=========== ======= ======================================================================
Edge        Pins    Order
=========== ======= ======================================================================
west        698     ``clk`` at the middle of the edge with ``rst_n`` below it. Upward from
                    ``clk``: ``h2d_data_valid``, ``h2d_data_hdr``, ``h2d_data_credit``,
                    ``d2h_req_valid``, ``d2h_req_data``, ``d2h_req_credit``. Downward from
                    ``rst_n``: ``h2d_snp_valid``, ``h2d_snp_data``, ``h2d_snp_credit``,
                    ``d2h_rsp_valid``, ``d2h_rsp_data``, ``d2h_rsp_credit``. The 512
                    ``h2d_data_line`` bits fill the remaining places outward from the middle.
east        588     Upward from the middle: ``line_valid``, ``line_ready``, ``line_slot``,
                    ``line_poison``. Downward: ``sched_valid``, ``sched_ready``,
                    ``sched_data``. The 512 ``line_data`` bits fill the remaining places.
north       16      ``scan_in`` and ``scan_out`` of banks 0 and 1, beside their bank column.
south       25      ``scan_in`` and ``scan_out`` of banks 2 and 3, beside their bank column,
                    the top's own chains [19:16] under their flops, ``scan_en`` under the
                    spine.
=========== ======= ======================================================================

The header bits sit next to ``clk`` because the header is looked up in the read tracker's register
files at the middle of the west strip. Each line bit takes its place by the position of its bank
pin (``fill_line`` for the west edge, ``rd_line`` for the east edge): the bit whose bank pin lies
nearest the bank channel takes the free place nearest the middle of the edge. A bit then crosses
its bank column at a height between the pins of the north and the south bank, which is where the
spine register that feeds both lies.

The pitch on each side edge is the largest whole number of M4 tracks that fits all its pins into
the core height: 0.432 um on the west edge and 0.528 um on the east edge.

A bank's scan pins lie on its channel edge, and the bank column has no rows, so a wire from them
can be buffered only once it reaches the strip or the spine beside the column. The scan ports of a
bank are therefore on the die edge beside that bank (north for ``u_bank0`` and ``u_bank1``, south
for ``u_bank2`` and ``u_bank3``), each chain's pair above or below the strip or the spine, whichever
is nearer its bank pin, 2 um apart from the column edge outward. The bank's view puts about 400 ps
between its clock and ``scan_out``, so the wire to the port has to be short: with all scan ports at
the middle of the south edge, the north banks' chains missed the functional budget of the scan
ports by up to 260 ps (run T6).

The top's own chains take its flops in quarters from west to east. Each chain's ports stand on the
south edge under the middle of its quarter, which the floorplan finds from the flop count of each
slice (about 5,300 in the west strip, 1,800 in the spine and 7,800 in the east strip), taking the
flops as spread evenly across their slice.

Routing layers
--------------

Top signals use M2 to M7. Over a bank only M6 and M7 are open to the top: the bank abstract
obstructs M1 to M5, and where an abstract leaves one of these layers open over more than a tenth of
the bank, the floorplan obstructs it at the top, except for a 2 um band along the crossbar edge for
pin access. The fill bus crosses the west column on M6 and the line bus the east column, and M7
carries the north-south runs in the spine and the strips.

Power grid
----------

The grid is written by ``flow/akola_hsp/pdn.tcl``.

======= =========== ======= ========= ================================================
Layer   Direction   Width   Pitch     Use
======= =========== ======= ========= ================================================
M1, M2  horizontal  0.018   0.54      rails of the standard-cell rows
M5      vertical    0.12    2.7       strips and spine; 2.16 over the register files
M6      horizontal  0.288   5.4       whole die; lands on the banks' M5 straps
M7      vertical    0.288   5.4       whole die
M8      horizontal  1.6     10        whole die, VSS and VDD 5 um apart
M9      vertical    1.6     10        whole die, VSS and VDD 5 um apart; block pins
======= =========== ======= ========= ================================================

Every pitch is that of one VDD and one VSS strap. Runs up to T24 were built with M5 at 5.4 um and
M6 and M7 at 10.8 um; the present pitches halve them, since the spine's middle dropped 3.3 to 3.5 %
on that grid (see below). The rails reach M5 by via stacks. The supply pins
of ``hsp_bank`` are its M5 straps. The top M6 straps cross them over the whole bank with a via at
every crossing, and via stacks from M9 through M8 and M7 reach the M6 straps above the bank. The register files have their supply pins on
M4 bars, which M5 straps of their own cross. The M6 to M7 and M8 to M9 connections use a cut pitch
of 0.078 um and 0.114 um, because the default via arrays break the layout deck's V6 and V8 spacing.
M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 (the extraction rules' values), as the platform
gives them none.

Bumps
-----

The top is fed at bump sites on a 50 um grid for each rail. The VSS grid is offset by half a pitch
from the VDD grid in both directions, and the whole array is centred on the die. On this die there
are 70 VDD and 60 VSS sites, the first VDD site at 19.972, 10.920 um.

The M8 and M9 straps are aligned to the sites. VSS strap centres lie on the site grid's origin plus
whole 10 um pitches, VDD strap centres 5 um off them, so every 16 um pad covers exactly two M9
straps of its own rail, 5 um either side of its centre. Because M9 is thin, a bump fed at one point
would spread its current through a single via stack. Each bump is therefore given as source points
along its two straps under the pad, every 2 um over the pad's 16 um (nine points a strap).

``flow/akola_hsp/power_sources.tcl`` writes this list from the database that holds the grid, as
the ``[power]`` ``sources`` table that the sign-off configuration includes::

    POWER_DB=build/flow/akola_hsp/2_floorplan.odb POWER_SOURCES=signoff/akola_hsp.sources.toml \
        openroad -no_init -exit flow/akola_hsp/power_sources.tcl

The generator reads the M9 strap shapes of each rail and fails if a pad covers no strap of its
rail. The bump sites come from ``flow/akola_hsp/bumps.tcl``, which the grid script also reads.

Static IR drop
--------------

The specification allows 3% of static drop per rail. It is shared between the levels as 0.5% for
the bank and 2.5% for the top, since the two add at a bank's cells. The bank's share is held by its
own M5 straps, the top's by the M6 to M9 grid and the source points above.

The sign-off configuration of the top includes the sources table (``signoff/akola_hsp.sources.toml``,
generated by ``flow/akola_hsp/power_sources.tcl`` from T24's floorplan database, whose die, M9
straps and bump sites the present grid keeps), so the top's IR run is fed at the bump points. Runs up to T22 were
judged without it, fed over the whole length of every M9 strap. The sign-off command hangs each
bank's current on one node at the bank's centre, so the top's own figure for the drop at the banks
comes from ``make check-ir`` (``doc/signoff.rst``). On T22's layout that check read:

======================================== ============= ============= ==========================
Grid and feed                            VDD           VSS           Worst place
======================================== ============= ============= ==========================
T22's grid, over the M9 straps           3.60 %        3.58 %        register files' vias; spine's middle 3.26 % and 3.53 %
T22's grid, at the bump points           4.34 %        4.14 %        register file's vias; spine's middle
present grid, over the M9 straps         1.19 %        1.30 %        west register files
present grid, at the bump points         2.05 %        1.69 %        west register files; spine's middle
======================================== ============= ============= ==========================

The present grid's rows come from a probe on T22's layout with its supply wires replaced by the
present grid (record T24), not from a routed run; the signal wiring of that layout was not
checked against the new straps.
