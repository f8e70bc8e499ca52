Verification
============

The block is verified at its ports by one self-checking testbench, ``akola_hsp_tb`` (``tb/akola_hsp_tb.sv`` with the helpers in ``tb/hsp_tb_pkg.sv``). It places ``akola_hsp`` as ``dut`` and surrounds it with a model of the host on the west edge and a model of the fabric on the east edge. A scoreboard follows every transfer and checks it against the rules of the interface specification. The bench never looks inside ``dut``, so the bank partition ``hsp_bank`` is tested where it stands, as ``dut.u_bank0`` to ``dut.u_bank3``.

The hold queue of the bank cannot be reached from the top's ports, so a second, smaller bench, ``hsp_bank_tb`` (``tb/hsp_bank_tb.sv``), places ``hsp_bank`` alone and drives its pins as the top would, with fill-arriving marks well ahead of their fills. It runs as an extra bench of the bank's sign-off configuration, in its coverage and mutant checks, with the runs ``holds``, ``refetch``, ``order``, ``marks`` and ``picker``.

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

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - request credits
     - no D2H request or response without a credit given at least one edge before its launch
   * - reads
     - opcode equal to ``READ_OPCODE``, bit 63 and CQID[11:8] zero, CQID not outstanding at the host, no second read of a line while its first is outstanding, no read during the drain, never more outstanding reads than ``READ_LIMIT``
   * - configuration timing
     - a write to ``READ_LIMIT`` or ``READ_OPCODE`` is held to reads launched three edges or more after the packet is taken, and before that the old value is also accepted
   * - H2D credits
     - the host never holds more than 8 data or 8 snoop credits, and holds exactly 8 of each when the block is idle
   * - snoop responses
     - exactly one response for each snoop taken, with its UQID, and no response for a UQID that has no snoop open
   * - response opcode
     - see below
   * - lines
     - exactly one line for each FETCH, on its slot, never for a slot not in use, and fields held while ``line_valid`` waits for ``line_ready``
   * - line data
     - the data of the slot's address, of a version the host has sent, not older than required (see below), and ``line_poison`` equal to the poison of that fill
   * - reset
     - while ``rst_n`` is registered low, and after it until the block is ready, no valid, no credit and no ``sched_ready`` leaves the block, and the block is ready within 4 cycles after ``rst_n`` rises

A SnpInv to line A answered at edge *s* has committed at or before *s* - 3, because the tag commit is 6 edges after the snoop is registered and 3 before the response is launched. A release commits 3 edges before its line is launched when the output queue is bypassed, so a line launched at *L* may carry old data only for snoops answered after *L*. The bench applies this exactly while ``line_ready`` has been high since the line channel was last seen empty. Elsewhere it requires only the data that was due 18 edges after the FETCH was taken, the earliest commit of any release of that slot.

The response opcode is checked against the fills the host has sent. Let *d* be the last fill of A registered no later than the snoop, at *t*.

* RspSHitSE (or RspIHitSE for SnpInv) is an error when there is no such fill, or when that line has certainly left the block before the snoop's commit, because it was released with its line launched by *t* + 8, or a SnpInv registered after *d* freed it and was answered by *t* + 8.
* RspIHitI is an error when the line filled at *d* stayed in the block until a release launched at or after the response, with no read of A in between and ``line_ready`` held high. A RspIHitI to a line that is refetched before its release is not caught by this rule. The directed cases check those responses exactly.
* Any other opcode, or the hit opcode of the other kind of snoop, is an error.

Where the state is ambiguous by timing (a line between its release commit and its launch, a staged line that may have been evicted), both RspIHitI and the hit opcode are accepted.

The coded scenarios of ``sweep`` and ``storm`` add exact expectations: the opcode of every snoop, the version of every line and the number of reads of every address. ``sweep`` also checks the grant order that the top-level design document gives. Each batch of 128 FETCHes is sent with ``line_ready`` low, so the output queue takes the first 10 grants and every other slot is ready before ``line_ready`` rises. The lines after the first 10 must then leave in slot order, starting after the slot of the tenth line and wrapping at 127. The slots of a batch are drawn in random order, so the slot granted last before the queue fills differs from batch to batch. The eight sets of a batch take set bits 4, 2 and 0 from the batch number, so every batch holds two sets of each group of four sets, two such groups in each quarter of the sets and two quarters. The recalls of a batch then wait together at every level of each bank's refetch picker.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - Run
     - Drives and checks
     - Cycles
   * - ``+test=workload``
     - sustained workload, prints the two rate figures
     - about 10,300
   * - ``+test=latency``
     - per-bank snoop and release latency without contention, prints the latency figures, then snoop pairs and the slot grid (see Grant and lookup timing)
     - about 4,400
   * - ``+test=reset +seed=1`` and ``+seed=2``
     - reset in mid-traffic, resets of minimum length from random states, close resets, first-cycle accesses, snoop credits after resets from idle
     - about 5,000
   * - ``+test=directed_a``
     - cases 1 to 4
     - about 2,000
   * - ``+test=directed_b``
     - cases 5 to 7, 13 and 14
     - about 3,600
   * - ``+test=directed_c``
     - cases 8, 9, 11 and 12
     - about 6,400
   * - ``+test=poison +seed=3``
     - case 10, then random traffic with one fill in eight poisoned
     - about 6,000
   * - ``+test=random +seed=1`` and ``+seed=2``
     - random traffic on a pool of 256 lines, 48 of them in eight shared sets
     - about 10,400
   * - ``+test=sweep +seed=4``
     - every way of every set of every bank staged, snooped, fetched in batches that fill the output queue, recalled with request credits held back, evicted by a fifth line per set, and snooped with response credits held back, with one fill in two poisoned
     - about 18,500
   * - ``+test=storm``
     - 64 FETCHes refused because their lines are bound to other slots, released one by one in slot order, twice, then stale ready bits in all 128 slots, retries taking turns with new lookups, and lookups and releases of one set under retries and snoops of that set
     - about 10,000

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
* Snoop credits after a reset from idle: eight resets follow, each with no response credit given after it, and then twelve snoops to absent lines of one bank. The bank takes four into its tag pipeline and holds four more, and the rest wait at the west port until response credits are given 60 cycles later. Every snoop must then be answered RspIHitI. Each bank has two such rounds, one after an odd and one after an even number of these resets, in the order 0, 1, 2, 3, 1, 0, 3, 2. A credit counter that kept its count through a reset would let the west port send the bank more snoops than it can hold, or, with its count wrapped to zero, none at all.

The run fails if no snoop was presented again or no old fill was sent after a reset.

Grant and lookup timing
-----------------------

The scoreboard checks what leaves the block, and the grant is inside it. Seven coded scenarios therefore hold the release scheduler and the tag port to times that are visible at the ports. They use the fixed times of the interface specification (FETCH of a filled, unbound line to its line 18 edges, snoop 9 edges) and the rules of the top-level and bank design documents.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Scenario
     - Run
     - Stimulus and check
   * - slot grid
     - ``latency``
     - 512 lines are staged, one for each slot in each bank, two to a set. Then four rounds of 128 FETCHes, one a cycle, in runs of three to one bank, so that every slot meets every bank once. Each line must be launched exactly 18 edges after its FETCH is taken. The samples count in the per-bank release latency figures.
   * - snoop pairs
     - ``latency``
     - In each bank, two snoops to absent lines of two sets, registered 1, 2 and 3 edges apart. Both must be answered in 9 cycles, because the set interlock holds back only an op of the same set.
   * - stale ready bits
     - ``storm``
     - 16 groups of 8 target slots. Ten filler FETCHes take every output queue entry while ``line_ready`` is low, the targets are reported ready, and a SnpInv recalls each target. One line is taken 5 edges after each refill is registered, so each target is granted 6 edges after its refill and released, and its refill's ready report arrives after the grant and sets the ready bit again. Ten cover FETCHes take the next ten entries, every target's line among the lines taken. Each target is then fetched again, to a line the host answers late, and a probe slot, next after the targets in slot order, is fetched to a filled line while the queue is full. ``line_ready`` rises for the take 9 edges after the probe's FETCH. The probe must be launched exactly 18 edges after its FETCH. A target whose FETCH did not clear its ready bit is granted first, without a report, and delays the probe.
   * - turns
     - ``storm``
     - A FETCH is refused because its line is bound to another slot, whose data the host sends 250 cycles later, while a STAGE that hits in another bank is offered in every cycle for 600 cycles. The refused FETCH's read must be launched within 40 edges of the line that blocked it. Then 32 refused FETCHes keep retries going for 400 cycles while more FETCHes are offered. Throughout the storm run no packet may wait 20 cycles at the schedule port, which it does only if retries hold the lookup register for many cycles in a row.
   * - shared line
     - ``storm``
     - Five FETCHes of one absent line of bank 1, set 10, to slots 0, 3, 6, 9 and 12 are taken on consecutive cycles. The host registers each read's data 7 edges after the read is launched, and 31 and 61 edges in two more rounds. Slot 0 must get the first line, the line must be read once for each slot, and each line must be launched within 5 × (latency + 40) edges of its FETCH. The refused slots retry at every third edge and the report, grant and release loop is nine edges long, so a release cancelled by any tag op of its set, not only by one that changes its way, would be cancelled in every round.
   * - release under set snoops
     - ``storm``
     - One FETCH of a line of bank 1, set 10, with the host data at 7 edges, then at 13 edges in a second round. From the edge the read is launched, a SnpData to another, absent line of the set is sent every 2 cycles (first round) or every 3 cycles (second round), and each must be answered RspIHitI. The line must be launched within latency + 100 edges of its FETCH, and at least one snoop in six edges must be answered between the fill and the line.
   * - lookup under set snoops
     - ``storm``
     - SnpData to an absent line of bank 1, set 10, are queued at every chance, and the block answers one every 3 cycles. Thirty cycles later come a FETCH of another line of that set, six FETCHes to other sets of bank 1 and twelve to banks 2 and 3, with the host data at 6 to 12 edges. Each line must be read once and launched within 200 edges of its FETCH, with at least one snoop in six edges answered while slot 0 waits. A snoop that always won the tag port would hold the lookup of its set, then bank 1's four ``look_`` credits and ``sched_ready``, so the FETCHes to the other banks would not be taken either.
   * - lookup under refetches
     - ``storm``
     - After a reset and a ``DRAIN_CYCLES`` write of 0, with ``line_ready`` held low, FETCHes of 24 lines of bank 1, one in each of sets 0 to 23, with the host data at 10 edges. From 120 cycles later the host sends a SnpInv to each of these lines as soon as it has sent the data of the line's latest read, so each is answered RspIHitSE and read again, and a refetch of bank 1 waits at almost every contest of its tag port. At least 24 refetches must be read in the next 200 cycles. Then come a FETCH of a line of bank 1, set 40, four FETCHes of bank 1, sets 41 to 44, and twelve to banks 2 and 3, and each must be read within 300 edges. A refetch that always won over a lookup would hold the lookup of set 40, then bank 1's ``look_`` credits and ``sched_ready``, and the schedule port's 20-cycle check fails too. The recalls then stop, ``line_ready`` rises, and every line must leave.
   * - refetch under set snoops and staging
     - ``storm``
     - After a reset and a ``DRAIN_CYCLES`` write of 0, with ``line_ready`` held low and the host data at 8 edges: FETCHes of 12 lines of bank 0, which fill the east output queue, a FETCH of a line L of bank 1, set 10, to slot 0, and STAGEs of four lines of bank 1 in sets 20, 25, 30 and 35. Once all are filled, a SnpInv to L (answered RspIHitSE, so L waits to be refetched), SnpData to an absent line of set 10 queued at every chance, and STAGEs of the four staged lines (hits) at every chance. L must be read again within 300 edges of its RspIHitSE, with at least one snoop answered in six edges and one STAGE taken in four while it waits. The snoops of set 10 interlock the set for two cycles after each entry, in which a STAGE of another set enters; if that entry took the refetch's claim, the next snoop of set 10 would win again, and L would not be read while the snoops go on. The streams then stop, ``line_ready`` rises, every line must leave, and slot 0 must carry L's new data.
   * - claim without fetch credit
     - ``storm``
     - Run once for each bank B. After a reset and a ``DRAIN_CYCLES`` write of 0, with ``line_ready`` held low and the host data at 8 edges: 12 lines of bank 0 and a line L of bank B, set 10, are filled. The host then gives no more request credits, and the block's own are spent on reads of the other banks. Four FETCHes of bank B (sets 41 to 44) spend its four fetch credits, and their reads wait. A FETCH M of an absent line of set 10 and a SnpInv to L (RspIHitSE) follow, so that M's lookup and L's refetch both wait for a fetch credit, while SnpData to another absent line of set 10 are queued at every chance. One request credit then lets one read of bank B go and frees one fetch credit: a snoop passes over M and the refetch, and M takes the credit, so the refetch holds a claim that it cannot use. In the next 200 edges at least one snoop in six must be answered, with request credits still held back; a snoop that gave way to a claim without a credit would wait for the host's request credits (the deadlock of design review finding R3). Then the credits return, ``line_ready`` rises, and every line must be read once, L twice.

The probe's delay in the stale ready scenario is the only effect of a grant without a report at the ports, because the bank cancels a release whose line is not bound to the granted slot. Each round of the shared line and set snoop scenarios starts with a reset and a ``DRAIN_CYCLES`` write of 0, with ``line_ready`` high. The bounds of 40 and 20 cycles are the bench's own, and so are those of the last six scenarios, set with margin over the design's slowest lines: 140, 269 and 421 edges after the FETCH in the shared line rounds, 35 and 41 under snoops to the release, 51 under snoops to the lookup, 42 edges for the last of the 17 reads under refetches (run on 323a38c), 10 edges from L's RspIHitSE to its new read under set snoops and staging (run on 362f3a9), and 65 snoops answered in the 200 edges of the claim without fetch credit in each bank (run on 362f3a9 with the bench of the commit that runs it in every bank). A scenario that misses its bound names the slots still waiting and the reads of their lines, then resets the block and lets the next scenario run. With turns taken, a retry waits at most one cycle for the lookup register, so a refused FETCH goes out within a retry round trip of about 10 edges. The design shows 6 edges and waits of at most 1 cycle. Like ``sweep``, these scenarios are coded in the bench and are not generated by the reference model, whose grant is oldest first with fixed delays.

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
     - one read each and the FETCH delivered, while the victims are the block's choice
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
     - RspIHitI before the header, with the data sent after the response, and otherwise RspIHitSE (recall and a new read) or RspSHitSE
   * - 6
     - R7
     - two snoops to one line in the cycles around its fill, six opcode and timing pairs
     - answered in arrival order, and a second snoop after a recall answered RspIHitI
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
     - ``READ_OPCODE`` 0x11, writes to registers 0x03, 0x04 and 0x80, a reserved packet shaped as a FETCH, eight reads the host answers only after all are out, ``READ_LIMIT`` 300 and 2
     - opcode 0x11, no read or line for the reserved packet, eight reads open at once
   * - 10
     - C4
     - poisoned fills, a poisoned staged line, poison replaced by a refill after a recall and the reverse
     - ``line_poison`` equal to the fill's poison, data unchanged
   * - 11
     - release order
     - a staged, filled line fetched, and a SnpInv or SnpData registered 6 to 12 edges after the FETCH, so that it commits before, with or after the release (FETCH plus 15)
     - up to 9 edges the snoop acts first (RspIHitSE with a new read and new data, or RspSHitSE), from 10 edges the line leaves with the old data and the snoop is answered RspIHitI
   * - 12
     - capacity
     - 1,024 STAGEs that fill every way of every set of every bank, the first 240 answered only from cycle 400, so that more than 128 reads and CQIDs are open, then a FETCH of each line in batches of 128 slots
     - one read of each line, every line delivered with its data
   * - 13
     - R3
     - response credits held back while 24 snoops queue for bank 0 and 12 for bank 2, then released, and in every bank a line staged, fetched, snooped after its release and fetched again
     - every snoop answered RspIHitI with its UQID, two reads of each fetched line
   * - 14
     - R3
     - request credits held back while 24 misses to banks 0 and 3 use up the banks' fetch credits, then a SnpInv in the fill header cycle of a bound line in each of those banks
     - RspIHitSE, the refetch sent once credits return, the recalled slots delivered with the new data

Findings and counterexamples
----------------------------

Every finding of the design review and every counterexample of the protocol models is covered by a named run. C1 to C6 are the second review's cases 2.1 to 2.6. The planted faults and rules are those of the protocol models document. R11 and R12 concern the power grid and the floorplan, and no bench run reaches them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Finding or counterexample
     - Run
     - What the run checks
   * - R1, ``BUG_NO_INTERLOCK``, rule 7
     - ``directed_a`` (case 1), ``sweep``
     - lookups to one set on consecutive cycles and STAGE then FETCH of one line find the first one's tag, so each line is read once and every staged line hits a later snoop
   * - R2, ``BUG_HOLD_WITHOUT_ARRIVING``
     - ``directed_b`` (case 5), ``sweep``
     - a snoop to a line whose read is open and whose data has not been sent is answered RspIHitI at once, before the host sends the data
   * - R3, ``BUG_SNOOP_NEEDS_FETCH_CREDIT``, rule 9
     - ``directed_b`` (cases 7, 13 and 14), ``sweep``
     - snoops are answered while request credits are held back and ``READ_LIMIT`` is 1, and recalled lines are read again once credits return
   * - R4, ``BUG_NO_DRAIN``, rules 10 and 11
     - ``reset`` (seeds 1 and 2)
     - old fills after a reset are dropped, no read during the drain, no CQID reused while its old read is open at the host
   * - R5, rule 6
     - ``directed_a`` (cases 2 and 3), ``sweep``
     - a fifth STAGE to a full set of unbound lines evicts exactly one of them, and a STAGE to a set of bound lines is dropped
   * - R6, rule 8
     - ``directed_a`` (case 4), ``sweep``
     - a FETCH of a filled line is delivered, and a recalled line is reported again after its refill
   * - R7, ``BUG_NO_CORRECTION``
     - ``directed_b`` (case 6)
     - two snoops to one line around its fill are answered in arrival order
   * - R8, ``BUG_NO_FILL_CANCEL``
     - ``directed_c`` (case 8)
     - a recalled line granted late, with its refill timed into the release window, leaves with the refill's data
   * - R9, R10
     - ``workload``
     - at least 0.875 lines a cycle in each direction on the sequential, 256 B, 64 KB and 1 MB streams
   * - R11, R12
     - none
     - sign-off IR drop at both levels and the floorplan check
   * - C1, ``BUG_NO_ARRIVE_SKEW``, ``BUG_SNOOP_PASSES_DATA``, rule 1
     - ``latency``, ``directed_b`` (case 5)
     - a snoop latency of 9 cycles in every bank, and a snoop registered with the data of its line answered from the filled line
   * - C2, ``BUG_CANCEL_CLEARS_READY``, ``BUG_NO_REARM``
     - ``directed_c`` (case 8), ``sweep``
     - every slot whose line is recalled after its ready report is delivered after its refill, with the new data
   * - C3
     - ``reset`` (seeds 1 and 2)
     - snoops open at a reset are presented again and answered RspIHitI
   * - C4
     - ``poison``, ``sweep``
     - ``line_poison`` equals the poison of the fill that the line carries, one fill in two poisoned in ``sweep``
   * - C5
     - ``directed_a`` (case 3)
     - a refused STAGE is dropped with no read and no line
   * - C6
     - ``workload``, ``directed_a`` (case 3)
     - the 64 KB and 1 MB strides keep the rates, and tag bits A[51:50] fold into the set
   * - rules 2 to 5 (held snoops)
     - ``hsp_bank_tb`` ``holds`` and ``order`` (bank configuration)
     - snoops held on unbound and bound lines replay in arrival order after the fill, a held SnpInv recalls a bound line and the snoop behind it misses, snoops wait at the tag port while the hold queue is full, and a snoop captured 2, 3, 4 or 5 edges after the fill of a staged line is answered after the SnpData still held there behind a SnpInv

The hold queue cannot be reached from the top's ports: a snoop that sees a fill-arriving mark always commits with or after that fill. It is driven at the bank pins by ``hsp_bank_tb``, which places ``hsp_bank`` alone and runs as an extra bench of the bank's sign-off configuration. Its ``refetch`` run keeps snoops to an absent line of one set queued at every credit while a bound line of that set and then one of another set are recalled. Each must be read again within 40 cycles of its recall's response and reported ready after its refill.

The ``marks`` run holds a SnpData on each way of set 22 whose arrival mark is captured one edge after it, and a SnpData on each way of set 57 captured 8 edges after the mark. Each snoop must stay unanswered until its fill and then be answered RspSHitSE, and the slot of its line must not be reported ready ahead of that response. Each line of set 57 is then recalled, and a SnpData sent before the mark of its refetch must be answered RspIHitI, because the fill cleared the flag.

The ``picker`` run gives the ``fetch_`` credits one at a time. Each pair of ways of set 53 is recalled while the refetch of a line of set 52 waits for a credit, so the two recalls wait together in one group of four of the refetch picker. The lower way must be read again first, and each recalled line exactly once, with its own tag and way. The first credit is captured with a snoop to an absent line of set 52, and the refetch of set 52 must launch its ``fetch_`` at least 3 edges after that snoop's response, which is the spacing that the set interlock gives two ops of one set.

Reference model
---------------

``model/hsp_ref.py`` keeps the line states, the hold queue, the ready bits, the output queue and the host of the specification, and steps them edge by edge with the fixed latencies of the specification (tag commit 6 edges after the port register, response 3 edges after the commit, grant 4 edges after a ready report, release commit 5 and line 8 edges after the grant). The delays that the specification leaves open are varied: the fill write 6, 9 or 13 edges after its header, the read 3 or 6 edges after the commit that asks for it, an output queue of 10 or 14 entries, and the lowest or highest candidate as victim. Each case is run under all 24 choices, and the case file holds the union of their outcomes. A case whose response order differs between choices is rejected by the generator.

Results
-------

Measured by ``signoff run signoff/akola_hsp.toml --only lock,design,bench,coverage,mutants`` on the sources of commit b1ac9fe (the CI run of that commit), all twelve runs passing in 17 s of simulation together:

=================================== ======== =======
Figure                              Result   Bound
=================================== ======== =======
``fill_lines_per_cycle``            0.998    >= 0.875
``release_lines_per_cycle``         0.968    >= 0.875
``snoop_latency_cycles``            9        <= 11
``release_latency_cycles``          8        <= 10
``snoop_latency_spread_cycles``     0        0
``release_latency_spread_cycles``   0        0
=================================== ======== =======

Each bank showed a snoop latency of 9 and a release latency of 8 cycles in every sample, the 512 samples of the slot grid included. The rates depend on the state the block starts from.

Coverage and mutants are judged in CI: ``make function-akola_hsp`` and ``make function-hsp_bank`` run ``signoff run --only lock,design,bench,coverage,mutants`` on each sign-off configuration. The figures below are from that run on the sources of commit 56153b0 for the top (the RTL of the tag port's claims, commit 362f3a9) and on 280d46f, whose RTL is the same, for the bank; the column for the top-level bench alone is from commit b1ac9fe. The bank configuration adds ``hsp_bank_tb`` as an extra bench, which does not count at a release, so its figures are also given for the top-level bench alone. The draw is the default one. The bank's mutant rows are from the same run on 280d46f, with every run of ``hsp_bank_tb``. Before the grant and lookup timing scenarios and the snoop credit rounds, on commit f0789a6, the top caught 28 of 30 and 14 of 20.

================================= ======================= ======================= =====================================
Check                             ``akola_hsp``           ``hsp_bank``            ``hsp_bank``, top-level bench alone
================================= ======================= ======================= =====================================
lines                             96.4% (1043 of 1082)    99.6% (544 of 546)      92.8%
branches                          94.5% (380 of 402)      99.5% (191 of 192)      88.3%
mutants, all modules              29 of 30                30 of 30                26 of 30
mutants, control logic            18 of 20                20 of 20                17 of 20
================================= ======================= ======================= =====================================

Both levels pass coverage (at least 90% of lines and of branches) and mutants. The bank's branches reach only 88.3% with the top-level bench alone, which is below the bar that binds at a release, because the hold queue cannot be reached from the top's ports (see Not covered). No test at the top's ports can close this.

The two levels ran one after the other on three cores with ``-j 3``. The top took bench 235 s and coverage 248 s side by side, then mutants 991 s, and the bank bench and coverage 176 s each, side by side, then mutants 384 s. In an earlier run of commit 14b37e0, both levels side by side on two shared cores took 45 min, the top's mutants alone 2,723 s. The top's mutants set the time, and CI meets its aim of 20 minutes only on a machine with several times these cores.

Every line and branch that the top-level runs miss is in the hold and replay path (``hsp_hold_queue``, the hold and unhold flags of ``hsp_line_state`` and the replay arms of ``hsp_tag_pipe``). With the extra bench only the branch in which a replay finds its line waiting for a second fill is missed. Three survivors of the top-level draw remain:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it survives
   * - ``hsp_hold_queue``, reset value of an entry's busy flag in bank 2
     - the hold queue cannot be reached from the top's ports
   * - ``hsp_hold_queue``, count of held entries in bank 1
     - the same
   * - ``hsp_release_scheduler``, the turn between a retry and a new lookup is lost in a cycle in which neither goes
     - After such a cycle a new lookup goes ahead of a waiting retry, and the retry goes in the next cycle. It changes one wait by one cycle, in a cycle that is not visible at the ports, and no rule at the ports fixes that order. The turns scenario catches the mutants that let either side wait for many cycles.

The survivors that the grant and lookup timing scenarios and the snoop credit rounds now catch are the eligibility of slot 64 for a report from bank 0 (``latency``, slot grid), the ready bit of slot 123 kept by its FETCH (``storm``, stale ready bits), the lost reset of the snoop credit counter of bank 2 (``reset`` seed 1), the turn kept by retries for good (``storm``, schedule port wait) the set interlock of snoops in bank 1 (``latency``, snoop pairs), and a snoop that gives way to a refetch's claim while the refetch cannot enter, in bank 3 (``storm``, claim without fetch credit; it survived the draw on 280d46f).

Every mutant of the bank draw is caught. The ``marks`` run of ``hsp_bank_tb`` catches three that only held snoops use. With the arrival bypass of the set view lost for way 2, or the arrival flag of line 231 (set 57, way 3) lost one edge after its mark, a SnpData to a line that waits for its fill is answered RspIHitI at once. With the hold flag of line 91 (set 22, way 3) never set, slot 33 is reported 4 edges before the snoop held on its line is answered. The ``picker`` run catches the refetch picker's choice in the group of set 53 that takes way 3 together with way 0 while ways 1 and 2 are empty, which reads way 3 twice and way 0 never. It also catches the set interlock of refetches without the data stage, with a refetch launched 2 edges after the response of a snoop of its set. That mutant changes no data, because a refetch reads only its own way's tag, which no op of the same set ahead of it can change. It shows only as a refetch that enters the tag port one cycle early, and the check holds the bank to the interlock's spacing as the bank specification states it.

Planted faults
--------------

Each fault below was applied to a scratch copy of the RTL under ``build/`` and run through all twelve runs.

================================================ ========================================================================================
Fault                                            Result
================================================ ========================================================================================
snoop delay register removed from the west strip caught by ``latency`` (snoop latency 8), ``directed_a``, ``directed_b``, ``directed_c``, ``poison``, ``random`` (both seeds), ``workload`` and ``reset`` seed 2 (a snoop answered RspIHitI while the line filled before it stayed until its release), not by ``sweep``, ``storm`` and ``reset`` seed 1
fill veto removed from the grant                 caught by the crossbar's assertion in every run except ``latency``, ``directed_a`` and ``sweep``, and with assertions off by the line data check (data of no version of the line) of ``workload``, ``directed_b``, ``random`` seed 1 and ``storm``, the runs repeated that way
================================================ ========================================================================================

The faults below stand for the mutants that survived the default draw on commit f0789a6, and for a few relatives of them. Each was applied to a copy of the RTL outside the repository, built with assertions off as in the mutant runs, and run through all twelve runs of commit f4642e2, the refetch picker faults also with commit 5534f90. Every new check failed at least once.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - slot 64 not eligible in the cycle after a report from bank 0 (top mutant 21)
     - caught by ``latency`` only: slot 64 in bank 0 launched 19 edges after its FETCH in the slot grid
   * - FETCH of slot 123 keeps its ready bit (top mutant 106)
     - caught by ``storm`` only: the probe of stale ready group 15 (slot 0) launched 19 edges after its FETCH
   * - every FETCH keeps its ready bit
     - ``storm``: the probe of every group launched 26 edges after its FETCH, behind its eight stale targets
   * - snoop credit counter of bank 2 not reset (top mutant 92)
     - ``reset`` seeds 1 and 2 (snoops to bank 2 not answered after a reset from idle), ``directed_a``, ``directed_b`` and ``poison``, from a start state of zeros. From a start state of ones, as in the mutant runs, ``reset`` seeds 1 and 2 (a response for a UQID with no snoop open).
   * - new lookups always ahead of retries
     - ``storm``: the refused FETCH was read 358 edges after the line that blocked it left
   * - retries always ahead of new lookups once one has gone (top mutant 96)
     - ``storm``: a packet waited 20 cycles at the schedule port
   * - snoop set interlock that matches any op in the data stage, all banks (top mutant 105)
     - ``latency``: in every bank, two snoops 2 edges apart answered in 9 and 10 cycles
   * - lookup set interlock that matches any op in the data stage, all banks
     - ``latency``: slot grid lines launched 21 edges after their FETCH
   * - turn lost in a cycle in which neither goes (top mutant 94)
     - none, all twelve runs pass, and it survives (see Results)
   * - refetch picker, top-level four-way choice with its first member's inverter stuck at 1
     - ``sweep`` with the batches of commit 5534f90 (a second read of a line while its first is outstanding), and all runs pass with the batches of commit f4642e2
   * - the same at the level of groups of four sets
     - ``sweep`` with the batches of commit 5534f90
   * - refetch picker, lowest level, that inverter stuck at 1 in the fourth member's term only (bank mutant 25 is this fault in the group of set 53)
     - none, all twelve runs of commit 5534f90 pass. The ``picker`` run of ``hsp_bank_tb`` catches bank mutant 25.

Reset, scan and latency scripts
-------------------------------

Three scripts in ``scripts/`` check what sign-off does not measure. Each exits with 1 on a miss and with 2 when a tool, file or port table is missing, an input cannot be read or a simulation does not finish, so neither case passes. ``make checks`` runs all of them on the databases under ``FLOW_BUILD`` and writes to ``build/checks`` (``CHECK_OUT``).

================================ ======================================= ==================================================
Target                           Script                                  Input
================================ ======================================= ==================================================
``reset-sim-hsp_bank``           ``reset_sim.py hsp_bank``               RTL, then ``hsp_bank/1_synth.v``
``reset-sim-akola_hsp``          ``reset_sim.py akola_hsp``              RTL, then the top's and the bank's ``1_synth.v``
``scan-shift-hsp_bank``          ``scan_shift.py``                       ``hsp_bank/4_cts.odb`` (``SCAN_SOURCE``)
``scan-shift-akola_hsp``         ``scan_shift.py``                       the top's and the bank's ``4_cts.odb``
``bank-latency``                 ``bank_latency.py``                     the ``latency`` run of the top-level bench
================================ ======================================= ==================================================

Reset simulation
~~~~~~~~~~~~~~~~

The reset simulation runs one level in Icarus Verilog with four-state values, under a testbench that the script writes from the port table of the interface specification (top) or of the bank specification (bank). The control outputs are the one-bit outputs. A field of a channel whose valid is itself an output (``line_poison``, ``rd_cancel``, ``rd_poison``) is qualified by that valid and is not counted.

============= ================================================================================================
Level         Control outputs
============= ================================================================================================
``akola_hsp`` ``d2h_req_valid``, ``d2h_rsp_valid``, ``h2d_data_credit``, ``h2d_snp_credit``, ``line_valid``, ``sched_ready``
``hsp_bank``  ``fetch_valid``, ``retry_valid``, ``rsp_valid``, ``ready_valid``, ``rd_valid``, ``look_credit``, ``snp_credit``
============= ================================================================================================

In Icarus every flop, latch and memory word starts unknown, in the RTL and in the PDK's cell models alike. Every input is unknown for 4 cycles. Then ``rst_n`` is held low for 8 cycles, the specified minimum, with the valid, credit and ready inputs and ``scan_en`` low and every data input still unknown. Each control output is sampled once a cycle from the last reset cycle through 300 cycles after it, past the initial credits and the default drain of 256 cycles, and must be 0 or 1 in every sample. The script also prints how many control outputs were unknown before the reset, which shows that the run starts from an unknown state. Without a netlist the RTL files of the level's design description are simulated. A netlist is simulated with the PDK's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` and the SRAM models of ``tb/macros``. The PDK models only RVT cells, so LVT and SLVT cells are simulated by their RVT models, which have the same function. The top's netlist is simulated with the bank's netlist in its four instances.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The scan shift simulation takes gate-level netlists or placed databases, which it copies and writes out with OpenROAD's ``write_verilog``. It first traces each chain of the top module from ``scan_in[i]`` to ``scan_out[i]`` through buffers, inverters and the SI pin and QN output of every scan flop, so the length of each chain and whether it inverts are read from the netlist. SDFHx1 has only QN, so every flop inverts the data it shifts. The trace reports a scan output with more than one driver, a chain that leaves by another scan output or loops, a branch in a chain and a scan flop on no chain. The script then shifts one random pattern into all chains at once in Icarus Verilog, with ``scan_en`` high, every other input low and the clock at the shift period of 4.0 ns, for the longest chain plus 256 cycles. At each ``scan_out`` nothing may be known for exactly the chain length, and after that the pattern must arrive, inverted where the chain inverts.

At the top, chains 4b to 4b+3 run through bank b and chains 16 to 19 through the top's own flops. The trace follows each chain into an ``hsp_bank`` instance and through the bank's netlist, so the top's chain lengths include the bank's flops as placed. The simulation then shifts through the top's own cells and a chain model of each bank (``--block-models``): one shift register for each bank chain, of the length and inversion traced in the bank's netlist, clocked by the bank's ``clk`` while ``scan_en`` is high. The bank's own cells are shifted by the bank's run, so the two runs together cover every cell. The top was first simulated with the bank's gate netlist in all four instances, about 190,000 cells, and Icarus did not finish its 3,755 shift cycles within the script's limit of 30 minutes.

Icarus Verilog with the PDK's models was chosen over Verilator. On the bank's clock-tree netlist, Verilator with cell models that Yosys wrote from the Liberty files took 5 min 15 s to build, while Icarus took 16 s to trace and compile and 3.5 min for 2,103 shift cycles, both on two cores shared with other runs.

Per-bank latency
~~~~~~~~~~~~~~~~

The latency script builds the top-level testbench with Verilator and runs ``+test=latency``, or reads the log of such a run given with ``--log``. The ``latency`` run prints, for each bank, the lowest and highest snoop and release latency over its samples. The script requires all four banks, ``BENCH PASS``, every bank's snoop latency within the goal ``bench_snoop_latency_cycles`` and release latency within ``bench_release_latency_cycles`` of the locked limits (11 and 10 cycles), and one value for every sample of every bank. Verilator cannot read the PDK's model of the clock gate cell, so the script builds the bench with a behavioural latch model of ``ICGx1_ASAP7_75t_R`` of its own.

Results of the scripts
~~~~~~~~~~~~~~~~~~~~~~

The RTL, the reset simulations and the latency run are of commit 14b37e0. The bank's netlist is the synthesis of that RTL, the top's netlist and placement come from a synthesis of the same RTL, and the top's placement used floorplan edits that were not yet committed. The top's chains are stitched by the committed scan script.

=================================== ================================================= ====================================================
Check                               Input                                             Result
=================================== ================================================= ====================================================
reset, ``hsp_bank``                 RTL and ``1_synth.v``                             pass, 7 of 7 unknown before reset, all known after
reset, ``akola_hsp``                RTL, and top and bank ``1_synth.v``               pass, 6 of 6 unknown before reset, all known after
scan shift, ``hsp_bank``            ``3_place.odb`` and ``4_cts.odb``                 fail, then pass on the rebuilt bank, see below
scan shift, ``akola_hsp``           top ``3_place.odb``, bank ``4_cts.odb``           fail, then pass on the rebuilt bank, see below
latency                             log of ``+test=latency`` in the CI run            pass, snoop 9 and release 8 cycles in every bank
=================================== ================================================= ====================================================


The bank has four chains of 1,847 flops each, all inverting, and all 7,388 scan flops are on a chain. Chains 0 to 2 pass. Chain 3 fails because ``scan_out[3]`` has two drivers in the written netlist: the chain's output buffer and a tie-low cell. Synthesis gives the bank's constant-0 net the name ``scan_out[3]``, since the RTL ties the scan outputs low, and the net keeps that name when the chain is stitched to the port through a net of another name. In the database the port is on the chain's net, but ``write_verilog`` writes the old net by its name, which is the port's, so the tie-low cell drives the port as well. A netlist handed off from this database has the same fault. The placed and the clock-tree databases gave the same result, and each run took 3.5 min on two shared cores. The stitching script now renames the tied net when it moves a scan output to its chain (commit 1355695). On the bank rebuilt with it (run B18, ``4_cts.odb``), ``make scan-shift-hsp_bank`` passes: four inverting chains of 1,847 flops, each pattern arriving after exactly 1,847 cycles. On the routed bank of run B22, whose chains are stitched within each clock group, ``make scan-shift-hsp_bank SCAN_SOURCE=6_final`` passes in the same way, 7,388 flops shifted for 2,103 cycles.

On the RTL of commit f96ad34 and the routed bank of run B24 (``make reset-sim-hsp_bank reset-sim-akola_hsp scan-shift-hsp_bank bank-latency`` with ``SCAN_SOURCE=6_final``, top netlist from a synthesis of the same commit): the bank's reset simulation passes on the RTL and on B24's synthesized netlist, the top's passes on the two synthesized netlists, the scan shift passes through four chains of 1,847 flops of B24's final database, and the latency check gives 9 and 8 cycles in every bank. The top's reset simulation of the RTL does not compile in Icarus Verilog: ``hsp_crossbar`` indexes a packed array by a loop variable and then selects bits of the element (``bank_retry_slot[bank][6:4]``, since commit d3676d7), which Icarus rejects in a constant expression. The check therefore fails at the RTL and the top's RTL has not had a four-state reset run since commit 14b37e0.

On the recorded bank run B27 (commit 3f70178, ``make scan-shift-hsp_bank SCAN_SOURCE=6_final``), the scan shift passes through the four inverting chains of 1,847 flops of B27's final database, each pattern arriving after exactly 1,847 cycles, 7,388 flops shifted for 2,103 cycles.

The top has 20 chains with 43,545 flops, all of them scan flops on a chain: 1,847 in each bank chain and 3,498, 3,498, 3,498 and 3,499 in chains 16 to 19, of which only chain 19 inverts. With the bank chain models, the pattern arrives at every ``scan_out`` after exactly its chain's length, in 9 min on two shared cores. That run failed only on the trace of the bank's ``scan_out[3]``, the same fault. On the top placed in run T11 with the rebuilt bank (``make scan-shift-akola_hsp SCAN_SOURCE=3_place``), all 20 chains of 44,355 flops shift and every pattern arrives after exactly its chain's length.

Each script was seen to fail on a bad input:

================ ===================================================================== ===============================================================
Script           Bad input                                                             Result
================ ===================================================================== ===============================================================
reset            bank ``1_synth.v`` with the D pin of ``rsp_valid_reg`` tied to its    exit 1, ``rsp_valid`` unknown in all 301 samples
                 own QN, a flop that reset cannot clear
reset            a netlist that does not exist                                         exit 2
scan shift       bank ``4_cts`` netlist with SE of ``arrive_set_in[1]_reg`` tied low   exit 1, chain 1 differs in 1,340 of 2,103 cycles, first at
                                                                                       cycle 630, the flop's place in the chain
scan shift       bank ``4_cts`` netlist as written (``scan_out[3]``, above)            exit 1, two drivers, chain 3 differs in 123 cycles
latency          log with bank 2's release latency 8 to 9 cycles                       exit 1, release latency differs between banks or samples
latency          log with bank 3's snoop latency 12 cycles                             exit 1, over the bound of 11 and differing
latency          log without bank 1's line                                             exit 2
================ ===================================================================== ===============================================================

Not covered
-----------

* No snoop is held in the top-level runs. A fill registered at *d* commits at *d* + 6 in every bank, so a snoop that sees the fill-arriving mark commits in or after the fill's cycle and finds the line filled. The hold queue is reached only by ``hsp_bank_tb`` at the bank pins, where the mark can lead the fill by many cycles, and there only by the directed scenarios of its ``holds``, ``order`` and ``marks`` runs, without a reference model.
* The refetch picker is driven pair by pair only in the group of set 53 of the bank, by ``hsp_bank_tb`` ``picker``. Its other groups and its upper levels see only the recalls that ``sweep`` leaves waiting.
* The choice of victim way and the internal delays are not checked, only their effect at the ports. The grant order is checked only in ``sweep``, in batches with no fill in flight. The grant and lookup timing scenarios fix the internal times only where they show at the ports without contention.
* A SnpInv to a bound line answered RspIHitI instead of RspIHitSE, with the line read again afterwards, is caught only in the directed cases and ``sweep``, not in the random and workload runs.
* How long a refused FETCH waits while new lookups keep arriving is bounded only in the turns scenario, for one retry against a STAGE in every cycle, and by the bench's own bound of 40 edges.
* A release cancelled by tag ops that leave its line alone shows at the ports only when the cancels repeat in step with the release loop of nine edges. Of the host latencies from 4 to 70 edges, only those one more than a multiple of three keep the retries of the shared line rounds in that step, and the rounds use three of them. The snoop scenarios send one snoop every 2 or 3 cycles, and other rates are not run. A single stray cancel costs one loop and is not measured.
* A grant without a ready report is seen only as a late probe in the stale ready scenario. In other runs the bank cancels it and it costs one cycle of grant and one output queue entry for a few cycles, which no check measures.
* The data freshness of a line that waited in the output queue is checked against a bound taken from its FETCH, not from its release.
* ``READ_LIMIT`` values above 511 are not written, so the clamp of bits [31:9] is not tested. More than 256 reads outstanding cannot occur with 256 CQIDs.
* The fill veto (no release reads a bank in its fill's write cycle) is seen only through the line data check.
* Scan shift and ``scan_out`` are not exercised by the bench, where ``scan_en`` is held low. The scan shift simulation covers them at gate level.
* D2H credit pulses given before the block is ready after a reset are never sent. The interface specification counts them from the second edge after ``rst_n`` is sampled high, and no run checks that count.
