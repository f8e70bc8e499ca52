Akola-HSP specification
=======================

Akola-HSP is one coherent host streaming port of an AI accelerator. It reads cache lines from the host over a CXL.cache link, keeps them coherent against the host's snoops while they are staged, and releases each line to a slot of the tensor engines. The accelerator carries two such ports, one for each x16 coherent link. The block is built in ASAP7 for 1.125 GHz (889 ps) at the slow corner.

This document is the plan of the block: its structure, clocking, reset, partitions and budgets. The chapters below hold the rest.

================================ =================================================================
Chapter                          Content
================================ =================================================================
Interface                        ports, field formats, registers, flow control, outcomes at the ports
Top level                        the top's units and pipelines by edge, fill veto, credits, reset
Bank partition                   the bank pipeline, line states, hold queue, release check
Protocol models                  the Murphi models and the rules they fixed
Floorplan and power              the top floorplan, bank placements, power grid and bumps
Flow                             the implementation flow stage by stage, the bank floorplan and budgets
Verification                     the testbench, its runs and what each covers
Design review                    the review findings and the test or run that covers each
Integration                      what chip integration receives and must provide
================================ =================================================================

Structure
---------

The block is a two-level hierarchy. The top ``akola_hsp`` holds the west port, the read tracker, the configuration registers, the release scheduler, the crossbar spine and the east line output. The bank partition ``hsp_bank`` is hardened once and placed four times as ``u_bank0`` to ``u_bank3``.

======= ============================ ================================================================
Level   Unit                         Role
======= ============================ ================================================================
top     ``hsp_west_port``            west port registers, credits, snoop input queue and snoop delay register, response queue
top     ``hsp_read_tracker``         CQIDs and their outstanding flags, CQID register files, fetch queues, drain, fill steering and announcement
top     ``hsp_config``               configuration decoder and registers
top     ``hsp_release_scheduler``    slot table, lookups and retries, ready slots, grant with the fill veto
top     ``hsp_crossbar``             spine registers: fill broadcast, request routing, response and line merge
top     ``hsp_line_out``             east output queue and valid/ready
bank    ``hsp_tag_pipe``             tag port arbiter, set interlock, tag SRAM, compare, way choice, commit
bank    ``hsp_line_state``           per-line state and flags in flops, ready and refetch pickers
bank    ``hsp_hold_queue``           held snoops and their replay order
bank    ``hsp_data_array``           four line SRAMs, fill write and release read
======= ============================ ================================================================

SRAMs, register files and clock gates are reached only through the wrappers ``hsp_sram_256x128``, ``hsp_sram_64x256``, ``hsp_rf_128x64`` and ``hsp_clock_gate``. The block holds 23 macros: five SRAMs in each bank and three register files in the top.

Operation
---------

A FETCH packet from the fabric is recorded in the slot table and sent as a lookup to the bank of its address. The bank reads the set's tags, and on a miss takes a way, writes the tag back and sends a fetch to the read tracker, which issues the D2H read under a CQID. The host's data is steered back to the bank and way of its CQID. Once the line is filled and bound to its slot, the bank reports it ready, the scheduler grants it, and the bank reads it out to the east port. Host snoops are routed to the bank of their address and ordered against lookups and releases at the bank's tag port. The interface chapter gives the outcome of every case in which requests meet on one line.

Clocking and modes
------------------

The block has one clock, ``clk``, entering at the middle of the west edge. It has no asynchronous clock and no synchronizer, since the link controller owns the only clock crossing.

====== ========= =============================================================
Mode   Period    Use
====== ========= =============================================================
func   889 ps    normal operation, ``scan_en`` low
shift  4.0 ns    scan shift at 250 MHz on the same clock root, ``scan_en`` high
====== ========= =============================================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The SRAM and register file models have a typical timing view only, so timing through them carries 10% derate and the figures that rest on them are estimates.

Clock gates (``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``) sit on every wide register group. Every register is a scan register after implementation. Each bank has four chains and the top four of its own, 20 in all.

Reset
-----

``rst_n`` is synchronous and active low. It passes two registers in the top and two more in each bank. It must stay low for at least 8 cycles, which covers the four reset registers and the credit counters on both sides of every bank edge. The first reset register gates every port valid, ``sched_ready`` and every credit pulse. The interface chapter states what is seen at the ports during reset, what reset clears and how the drain protects CQIDs.

Latencies
---------

Both fixed latencies are set by pipelines whose register count does not depend on the bank. The four banks stand at the same distance from the spine, so they show the same latencies.

=========================================== ========= ======= =====================================
Latency                                     Designed  Limit   Chapter
=========================================== ========= ======= =====================================
snoop arrival to response at the west edge  9         11      Top level, Snoop
slot grant to line at the east edge         8         10      Top level, Release
=========================================== ========= ======= =====================================

The snoop path carries one register more than the plan first gave it, so that a fill-arriving mark for data that arrives in the same cycle as a snoop is seen by that snoop (design review, case 2.1).

Partitions and budgets
----------------------

The bank is hardened on M1 to M5 with its power pins on M5 straps. Every crossbar pin is on the bank's east edge, and each placement is turned so that this edge faces the spine. Bank port budgets, derived in the Flow chapter, count from the mean clock arrival at the bank's registers: 195 ps on inputs and 125 ps on outputs in both modes, except the read data outputs (``rd_*``), which pass the crossbar's read multiplexer and carry 540 ps. The top's port budgets are the specification's: 355 ps on the west ports and ``rst_n``, 445 ps on the east ports, and 1.0 ns on every port in ``shift``.

The static IR-drop limit of 3% is shared as 0.5% for the bank and 2.5% for the top.

Size
----

============= ============= ============= ==================================================
Level         Planned       Ceiling       At first synthesis
============= ============= ============= ==================================================
``hsp_bank``  24,000        48,000        33,198 at HOLD_DEPTH 16, 31,983 at HOLD_DEPTH 8
``akola_hsp`` 15,000        30,000        37,566 of its own, banks as black boxes
============= ============= ============= ==================================================

The per-line state of the bank (256 lines of flags, slot numbers and their update logic) is about three quarters of the bank. ``HOLD_DEPTH`` is 8, the value within 8 to 32 that brings the bank nearest its plan. The top's own logic is above its ceiling of 30,000 cells. Of it, about 13,300 cells are flops required by the plan (the ten-entry output queue, the fill delay and spine registers, the ready locations and the CQID-to-bank flops), and about 6,000 are the inverters that follow the QN output of every plain flop, since the scan flop of the kit has no Q output. The sign-off size check allows 1.5 times the ceiling.
