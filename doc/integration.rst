Integration notes
=================

Akola-HSP is delivered as a hard block, ``akola_hsp``, with the bank partition ``hsp_bank`` already placed inside it. Chip integration places the block with its link layer controller abutting the west edge and a fabric router one hop east of the east edge. Two copies serve the two x16 links.

Views
-----

Both levels are routed to GDS. The top is built on the bank's routed views, its LEF abstract and
its Liberty views for SS, TT and FF, which are written from the bank's final database with one
corner in each session. ``make handoff`` writes the views of both levels from their final
databases and collects them in ``build/handoff/LEVEL/``, with ``SHA256SUMS`` over every file.

============== ============================== ======================================================================
View           File                           Content
============== ============================== ======================================================================
GDS            ``LEVEL.gds``                  routed layout, cells and macros as instances
LEF            ``LEVEL.lef``                  abstract with pins and obstructions (the top: M1 to M7, with M8 and M9 for power)
Liberty        ``LEVEL_SS.lib``, ``_TT.lib``, timing model of each corner, each written in a session with that corner alone
               ``_FF.lib``
Netlist        ``LEVEL.v``                    Verilog of the final netlist, scan included
SPEF           ``LEVEL.spef``                 parasitics extracted by the finish stage, one file for every corner, since ASAP7 has one set of extraction rules
SDC            ``LEVEL_MODE_CORNER.sdc``      constraints of each mode (``func``, ``shift``) for each corner (SS, TT, FF)
============== ============================== ======================================================================

The Liberty views are written with no exception on ``scan_en``, so it has a setup and a hold arc
like every other input. Its setup arc is set by the clock gates' ``SE`` pins, which are clocked
ahead of the registers.

The SDC files stand alone. Each holds the level's constraints of one mode, with the clock
propagated and every port delay written as a number for one corner. The flow's own constraints
count the port delays from a reference register, the one nearest the mean clock arrival, which a
helper of the sign-off installation finds, and the timer takes that register's late clock arrival
for maximum delays and its early arrival for minimum delays. The hand-off files add those two
arrivals, measured in the level's final database at the file's corner, to the input delays and
take them from the output delays, and each file names its reference register.
``flow/scripts/handoff_sdc.tcl`` writes them. On the bank's placed database, the port-path slacks
with such a file agreed with those of the flow's own SDC within 0.05 ps. An SDC file is read with
the netlist, the SPEF, the ASAP7 Liberty files of its corner and the fakeram and fakeregfile
views, and the top's files also need the bank's Liberty view of the same corner.

Ports and timing
----------------

Ports, fields and protocol are in the interface chapter. The west ports are budgeted 355 ps of input and output delay and the east ports 445 ps, counted from the mean clock arrival at the block's port registers. The link controller and the fabric router must meet these budgets on their sides. Inputs are timed with a ``BUFx4_ASAP7_75t_R`` driver, and outputs with 4 fF on the west and scan ports and 10 fF on the east ports.

The clock enters at the middle of the west edge. The block has no asynchronous input. ``rst_n`` is synchronous to ``clk`` and must stay low for at least 8 cycles.

Test
----

Scan shift runs at 250 MHz on ``clk`` with ``scan_en`` high. The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, those of banks 0 and 1 (bits 0 to 7) on the north edge and the rest on the south edge. Chains 0 to 15 run through the four banks, four each, and chains 16 to 19 through the top's own registers. Each port has 1.0 ns in shift mode for the chip's test logic. ``scan_en`` must be low in functional mode. The scan flop of the kit has only an inverted output, so a chain inverts at every flop: the pattern at ``scan_out`` of a chain of odd length is the complement of the one shifted in.

Power
-----

The block's supplies are ``VDD`` and ``VSS`` on the M8 and M9 mesh. The chip's bumps must land on the block's mesh on a 50 um grid for each rail, as the floorplan chapter gives them, for the block's share of 2.5% static drop at the top and 0.5% in each bank to hold. The SRAM macros are taken at 4 mW each.

Link layer
----------

The link layer must keep every snoop until it is answered and present unanswered snoops again after a reset of the block. Where an H2D data header and a snoop arrive in the same cycle, the data must be the older of the two. These are rules of the CXL.cache host that the block relies on, and the interface chapter gives the outcome of each.
