Verification
============

The block is verified at its ports by one self-checking testbench, ``akola_hsp_tb`` (``tb/akola_hsp_tb.sv`` with the helpers in ``tb/hsp_tb_pkg.sv``). It places ``akola_hsp`` as ``dut`` and surrounds it with a model of the host on the west edge and a model of the fabric on the east edge. A scoreboard follows every transfer and checks it against the rules of the interface specification. The bench never looks inside ``dut``, so the bank partition ``hsp_bank`` is tested where it stands, as ``dut.u_bank0`` to ``dut.u_bank3``.

The directed tests are written as case files in ``tests/cases/``. They are generated, with their expected outcomes, by the reference model ``model/hsp_ref.py``:

.. code-block:: sh

   python3 model/hsp_ref.py --write tests/cases
   python3 model/hsp_ref.py --show

The bench is built by Verilator (``--binary --timing``) and runs once for each entry of the run table below. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog: a cycle limit for the run, and a limit of 3000 cycles without any output while work is pending.

Conventions
-----------

Edges are counted by the bench. An input that the bench drives after edge *e* is registered by the block at edge *e* + 1, and an output that the bench samples at edge *k* was launched at edge *k* - 1. Every time in this document and in the bench's messages is the edge that registers an input or the edge that launches an output.

A latency is the number of edges from the edge that registers the input at the port to the edge that launches the output at the port.

================== ===================================================================================================
Latency            Definition at the ports
================== ===================================================================================================
snoop              ``h2d_snp_valid`` registered at *t*, its ``d2h_rsp_valid`` launched at *s*: *s* - *t*
release            FETCH of a filled, unbound line registered at *f*, its ``line_valid`` launched at *L* with ``line_ready`` high: *L* - (*f* + 10)
================== ===================================================================================================

The slot grant is inside the block. The interface specification fixes the FETCH-to-grant time of a filled, unbound line at 10 edges for every bank, so the grant edge is taken as *f* + 10.

Host model
----------

The host model acts as the link layer and the host memory.

* It gives D2H request and response credits by pulses, keeping at most 32 of each outstanding (48 request credits in the workload), and starts in the cycle after the block is first seen ready after a reset. It counts the H2D data and snoop credits that the block returns and sends only with a credit.
* It answers each read 48 to 96 cycles after the request, the delay drawn for each read, so answers come back in any order. It sends one data line a cycle at most.
* The data of a line is a function of its address and its version (``line_pattern``). The version of a line is the number of SnpInv to it that the block has answered. Poison, where a test asks for it, is set on chosen fills and recorded for the address and version.
* It never sends data for a read while one of its own snoops to that line is unanswered. Data and a snoop to one line may be sent in the same cycle, and the data is then the older.
* It keeps every snoop until it is answered. After a reset of the block it presents the unanswered snoops again, oldest first, as soon as snoop credits return.
* It still answers reads issued before a reset, after the reset. These fills carry CQIDs that are no longer outstanding.

Fabric model
------------

The fabric offers one packet at a time on the schedule channel and holds it until it is taken. It sends a FETCH only for a free slot, and a slot is free again once its line is taken. ``line_ready`` is held high, held low in a window, or driven at random in runs of 1 to 30 cycles high and 1 to 60 cycles low.

Scoreboard
----------

=======.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - Run
     - Drives and checks
     - Cycles
   * - ``+test=workload``
     - sustained workload, prints the two rate figures
     - about 10,300
   * - ``+test=latency``
     - per-bank snoop and release latency without contention, prints the latency figures
     - about 2,500
   * - ``+test=reset +seed=1`` and ``+seed=2``
     - reset in mid-traffic, resets of minimum length from random states, close resets, first-cycle accesses
     - 4,300 to 6,000
   * - ``+test=directed_a``
     - cases 1 to 4
     - about 2,000
   * - ``+test=directed_b``
     - cases 5 to 7
     - about 2,000
   * - ``+test=directed_c``
     - cases 8, 9, 11 and 12
     - about 6,400
   * - ``+test=poison +seed=3``
     - case 10, then random traffic with one fill in eight poisoned
     - about 4,900
   * - ``+test=random +seed=1`` and ``+seed=2``
     - random traffic on a pool of 256 lines, 48 of them in eight shared sets
     - about 10,400

Every run checks the whole scoreboard. The random traffic offers FETCH (45%), STAGE (15%), ``READ_LIMIT`` writes (1%, values 0, 4, 64, 128, 256 and 300), reserved packets and writes to unused registers, one snoop in six cycles of every opcode including reserved codes, and random ``line_ready``. A quarter of the lines are drawn from the eight shared sets. In periods of 20 to 120 cycles the host gives no request credits, or only 2, or no response credits, or only 1, so that requests, responses and snoops queue inside the block.

Sustained workload
------------------

The fabric offers a FETCH in every cycle in which a slot is free, to a stream of line addresses. The stream runs for 2,500 cycles each with a stride of one line (sequential), 256 B, 64 KB and 1 MB, without a pause between streams. ``line_ready`` stays high.

One snoop is sent every four cycles, in this order:

=========== ==================================================================================
Snoop       Target
=========== ==================================================================================
SnpInv      a line between its fill and its release, else any line whose FETCH is open
SnpData     the same kind of line
SnpCur      a line that is never fetched
SnpInv      a line that is never fetched
=========== ==================================================================================

So one snoop in four aims at a staged line to invalidate it, one in sixteen cycles. When it finds the line filled and unreleased, the line is recalled and read again. The rates are measured over the last 2,100 cycles of each stream. ``fill_lines_per_cycle`` is the number of H2D data lines the block takes, and ``release_lines_per_cycle`` the number of lines taken on the east port, each divided by the cycles of the window. The figure printed is the lowest of the four streams.

Reset tests
-----------

The reset run keeps random traffic going while it resets the block.

* Reset in mid-traffic: after 1,200 cycles, with at least 4 reads open at the host, three SnpInv are sent to lines whose reads are open, and ``rst_n`` is held low for 8 cycles before they are answered. The host then withholds the data of those reads until the snoops, presented again, are answered. The old fills are sent after the reset and must be dropped: a fill that reached a later read would fail the line data check, and a CQID reused while its old data is still at the host fails the read check.
* Minimum length from a random start state: four more resets of exactly 8 cycles at random points, the first one within the drain of the previous reset.
* Close resets: two resets of 8 cycles with 2 cycles of ``rst_n`` high between them.
* First cycle: the edge at which the block becomes ready is measured on one reset and, on the next, a FETCH, one request credit and one response credit are registered at the first edge after ``sched_ready`` is launched high. The FETCH must be taken at that edge and its line delivered with no other request credit given.

The run fails if no snoop was presented again or no old fill was sent after a reset.

Directed tests
--------------

Each case starts with a reset of 8 cycles and a ``DRAIN_CYCLES`` write of 16. The case file gives the packets, snoops, host data times, ``line_ready`` levels and credit limits by cycle, and the expected outcomes: the opcode of each response (a set where the model allows more than one), the version and poison of each line, the number of reads of each line, reads that must not come before a cycle, response deadlines and response order.

.. list-table::
   :header-rows: 1
   :widths: 5 12 50 33

   * - Case
     - Finding
     - Stimulus
     - Expected
   * - 1
     - R1
     - STAGE of four lines of one set in four consecutive cycles and a SnpData to each, STAGE then FETCH of one line in consecutive cycles, FETCH then STAGE, two FETCHes to one set
     - every staged line hit, one read of each line
   * - 2
     - R5
     - four STAGEs to one set, filled, a fifth STAGE, then a FETCH of a sixth line
     - one read each, the FETCH delivered; the victims are the block's choice
   * - 3
     - C5, C6, R5
     - four STAGEs to one set (tag bits A[51:50] set) whose data the host holds until cycle 400, a STAGE and two FETCHes to the same set
     - the STAGE dropped (no read before its later FETCH), the FETCHes retried until a way is freed
   * - 4
     - R6
     - STAGE, fill, then FETCH, a SnpData in the cycle of a bound line's fill header and a SnpCur one cycle after another's
     - lines delivered, RspSHitSE
   * - 5
     - R2, C1
     - SnpInv and SnpData one cycle before, in, one and two cycles after the fill header, in all banks, and a SnpInv in the header cycle of an unbound line
     - RspIHitI before the header, with the data sent after the response, and otherwise held and answered RspIHitSE (recall and a new read) or RspSHitSE
   * - 6
     - R7
     - two snoops to one line in the cycles around its fill, six opcode and timing pairs
     - answered in arrival order, second SnpInv after a recall answered RspIHitI
   * - 7
     - R3
     - ``READ_LIMIT`` 1, request credits held back after the first read, snoops to a filled, an outstanding and an absent line, later ``READ_LIMIT`` 0
     - responses within 20 to 40 cycles with no read possible, every line delivered once credits return
   * - 8
     - R8, C2
     - ``line_ready`` low, 24 FETCHes, SnpInv to the last six once the output queue is full, refills timed from 4 cycles before to 11 cycles after ``line_ready`` rises
     - RspIHitSE for the six, every slot delivered once, the six with the new data
   * - 9
     - configuration
     - ``READ_OPCODE`` 0x11, writes to registers 0x03, 0x04, 0x80, a reserved packet shaped as a FETCH, eight reads the host answers only after all are out, ``READ_LIMIT`` 300 and 2
     - opcode 0x11, no read or line for the reserved packet, eight reads open at once
   * - 10
     - C4
     - poisoned fills, a poisoned staged line, poison replaced by a refill after a recall and the reverse
     - ``line_poison`` equal to the fill's poison, data unchanged
   * - 11
     - release order
     - a STAGEd, filled line fetched, and a SnpInv or SnpData registered 6 to 12 edges after the FETCH, so that it commits before, with or after the release (FETCH plus 15)
     - up to 9 edges: the snoop acts first (RspIHitSE with a new read and new data, or RspSHitSE), from 10 edges: the line leaves with the old data and the snoop is answered RspIHitI
   * - 12
     - capacity
     - 1,024 STAGEs that fill every way of every set of every bank, the first 240 answered only from cycle 400, so that more than 128 reads and CQIDs are open, then a FETCH of each line in batches of 128 slots
     - one read of each line, every line delivered with its data

The findings of the design review are covered by these runs (C1 to C6 are the second review's cases 2.1 to 2.6):

==================== ========================================
Run                  Findings
==================== ========================================
``directed_a``       R1, R5, R6, C5, C6
``directed_b``       R2, R3, R7, C1
``directed_c``       R8, C2
``poison``           C4
``reset``            R4, C3
``workload``         R9, R10, C6
==================== ========================================

Reference model
---------------

``model/hsp_ref.py`` keeps the line states, the hold queue, the ready bits, the output queue and the host of the specification, and steps them edge by edge with the fixed latencies of the specification (tag commit 6 edges after the port register, response 3 edges after the commit, grant 4 edges after a ready report, release commit 5 and line 8 edges after the grant). The delays that the specification leaves open are varied: the fill write 6, 9 or 13 edges after its header, the read 3 or 6 edges after the commit that asks for it, an output queue of 10 or 14 entries, and the lowest or highest candidate as victim. Each case is run under all 24 choices, and the case file holds the union of their outcomes. A case whose response order differs between choices is rejected by the generator.

Results
-------

Measured by ``signoff run signoff/akola_hsp.toml --only lock,design,bench`` on the RTL, all runs passing:

=================================== ======== =======
Figure                              Result   Bound
=================================== ======== =======
``fill_lines_per_cycle``            0.987    >= 0.875
``release_lines_per_cycle``         0.942    >= 0.875
``snoop_latency_cycles``            9        <= 11
``release_latency_cycles``          8        <= 10
``snoop_latency_spread_cycles``     0        0
``release_latency_spread_cycles``   0        0
=================================== ======== =======

Each bank showed a snoop latency of 9 and a release latency of 8 cycles in every sample. All runs together reached 95.7% of the RTL's lines and 92.8% of its branches (``--only coverage``). The rates depend on the state the block starts from, since the workload figure from a zero start was 0.999 and 0.964.

Not covered
-----------

* No snoop was ever held. A fill registered at *d* commits at *d* + 6 in every bank (a bound line's data registered at *d* leaves at *d* + 18), so a snoop that sees the fill-arriving mark commits in or after the fill's cycle and finds the line filled. The coverage run shows the hold queue's load and replay branches never taken. The directed cases of a snoop in and after the fill header pass either way, since their outcome is the same.
* The choice of victim way, the grant order among ready slots and the internal delays are not checked, only their effect at the ports.
* A SnpInv to a bound line answered RspIHitI instead of RspIHitSE, with the line read again afterwards, is caught only in the directed cases, not in the random and workload runs.
* The data freshness of a line that waited in the output queue is checked against a bound taken from its FETCH, not from its release.
* ``READ_LIMIT`` values above 511 are not written, so whether the block clamps the 32-bit value or its low 9 bits is not tested. More than 256 reads outstanding cannot occur with 256 CQIDs.
* The fill veto (no release reads a bank in its fill's write cycle) is seen only through the line data check.
* Scan shift and ``scan_out`` are not exercised. ``scan_en`` is held low.
* D2H credit pulses given while the block is not yet ready after a reset are never sent, since the interface specification says they are ignored.
