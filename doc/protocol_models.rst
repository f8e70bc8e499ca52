Protocol models
===============

The ownership and ordering rules of the bank are model-checked in two Murphi models before the bank RTL is written. The message model follows every message between the host, the link channels, the top and one bank. The cycle model follows the bank pipeline edge by edge, from the bank input registers to the bank output registers, with the line-state flops, the tag SRAM, the hold queue and the release path. Both are checked with Rumur on 4 threads and must finish within five minutes each.

.. code-block:: sh

   make -C model/murphi          # both models, fails on any error, deadlock or time-out
   make -C model/murphi faults   # every planted fault must make its model fail

Generated verifiers, logs and the fault copies are written to ``build/model/``. A run passes only when the verifier prints ``No error found.`` and exits with status 0 within 300 s.

Message model
-------------

``model/murphi/hsp_messages.m`` treats each message as one atomic step. Link channels are bounded queues whose free entries are the credits. The block holds the read tracker (CQID, outstanding flag, way), the release scheduler (slot table, ready bit and way of each slot, grant), one bank (line states, hold queue, `fetch_` queue, fill queue, one release in flight) and the output FIFO. The host answers reads in any order, returns request credits when it chooses, and sends snoops (SnpData or SnpInv) on its own. A message that a state does not expect is an assertion failure: a fill for a line that waits for none, a response to a snoop that is not open, a ready report for a slot that does not wait, or a read request that reuses a CQID still open at the host.

The host keeps the link rules that the bank relies on:

- It sends no data for a read while its own snoop to that line is unanswered.
- Data that it sent before a snoop is taken by the block no later than that snoop.
- After a block reset it presents every unanswered snoop again, those taken before the reset ahead of those still queued.

The reset variant (``RESETS`` set to 1 by the Makefile) allows one block reset at any point. The reset clears the block, keeps the link queues and the host, marks every read still open at the host as old, and holds back new reads until no old read or old data remains, which is what the post-reset drain time must cover.

Cycle model
-----------

``model/murphi/hsp_bank_cycle.m`` has one rule a clock edge. Its inputs are the bank input registers (`snp_`, `look_`, `arrive_`, `fill_`, `rel_`) and its outputs the bank output registers (`rsp_`, `fetch_`, `retry_`, `ready_`, `rd_`). Within one edge the commit stage applies the fill, then the tag pipeline op, then the release. The table gives the edges of one op after its capture at edge 0 in a bank input register.

======  ==============================================  ===============================
edge    tag pipeline op                                 release
======  ==============================================  ===============================
0       bank input register                             bank input register
1       tag SRAM read (if the tag port is granted)      data SRAM read
2       tag data register, hold match registered        read data register
3       commit of line state and hold queue             commit, fill cancel check
4       output register, tag write-back if allocated    result seen by the scheduler
======  ==============================================  ===============================

The tag port takes a write-back on the edge after its commit, ahead of any read. Otherwise it takes, in this order, the oldest held snoop whose line no longer waits for its fill, the snoop input register, and the lookup input register. An op enters only when no op is in the read, data or commit stage and no write-back is pending, because the model has one set. A snoop also needs a hold entry that is not in use or reserved by a snoop in flight. A lookup needs the `fetch_` credit, and a pending refetch takes that credit first.

The hold match of each way is counted from the queue during the read stage, registered, and corrected at commit by the insertion or removal that the op one stage ahead made. A `fill_` captured at edge c commits at c+1. A fill-arriving mark captured at edge a sets the flag at a+1 after the tag op of that edge. A `ready_` report is formed from the flops of the last edge, one a cycle, lowest way first, and sets the scheduler's ready bit one edge after the `ready_` register. The scheduler clears the ready bit at its grant and sets it again on any later report. It learns the result of a release one edge after the release commits, and a cancel frees only the release's place. A report and a release result that reach the scheduler in the same edge are applied in that order. The grant reaches `rel_` two edges later, and no `fill_` is captured in that edge.

The host side keeps the bank pin rule for snoops and fill-arriving marks. A mark may be captured one edge after a snoop to its line, but not later while that snoop is open. A fill follows its mark after one edge or more. Poison follows the address in this model, so the poison flag is checked along the release path without doubling the fills.

Sizes
-----

=====================  ===============  ===============  ===========
item                   message model    reset variant    cycle model
=====================  ===============  ===============  ===========
banks                  1                1                1
sets                   1                1                1
ways                   2                2                2
line addresses         2                2                2
slots                  1                1                1
CQIDs (read limit)     1                1                abstracted
snoop UQIDs            2                2                2
hold depth             2                2                2
`fetch_` credits       1                1                1
H2D data entries       1                1                none
response credits       2                2                abstracted
output FIFO entries    1                1                abstracted
block resets           0                1                0
=====================  ===============  ===============  ===========

Two line addresses in two ways of one set is the smallest size at which lookups, snoops, fills and releases meet on one line while another line is in flight. Two snoop UQIDs and two hold entries are needed for the order of snoops to one line.

Checks
------

=====================  =========================================================================
property               check
=====================  =========================================================================
ownership              one way a line address, one line a slot, a bound line matches its slot's address, a held snoop stays with its line, every live tag is in the tag SRAM once its write-back is done, a line is never found in two ways at commit
data                   a released line carries data no older than the host's last write that the block answered (SnpInv answered) before the release committed, is the slot's address, and keeps its poison flag
order                  snoops to one line are answered in arrival order, held snoops replay in arrival order, SnpInv is never answered with RspSHitSE
deadlock               every accepted FETCH is delivered and every accepted snoop answered, under a host and fabric that send nothing new
=====================  =========================================================================

The data property uses a freshness bit on every copy of a line (host data in flight, fill queue, data SRAM, release stages). The host's write after an answered SnpInv clears the bit on every copy of that address.

Deadlock is checked differently in the two models. The message model has a ``quiet`` flag that the host and the fabric may set at any point, after which they send no new FETCH, STAGE or snoop but keep answering reads, returning credits and taking lines. The Rumur liveness property requires that, from every reachable quiet state, a state with no open FETCH and no open snoop can be reached. Without the flag, a host that sends another SnpInv can rescue a stuck slot, and ``BUG_CANCEL_CLEARS_READY`` went unseen in that form. In the cycle model a liveness pass over two million states does not finish in five minutes. Instead, from every reachable state with open work, a rule runs the clock for up to 40 edges with an eager host and fabric (fill, mark, grant and reissue at the first legal edge, nothing new) and asserts that all open work is done, then restores the state.

Results
-------

Runs of `make -C model/murphi` with Rumur 2025.02.02 on 4 threads, one model at a time. Run times are wall clock.

=====================  ==========  ==============  ========  ========
model                  states      rules fired     time      result
=====================  ==========  ==============  ========  ========
message model          3,504,906   17,102,452      90 s      no error
reset variant          7,018,392   35,987,860      200 s     no error
cycle model            2,255,582   13,710,768      179 s     no error
=====================  ==========  ==============  ========  ========

Planted faults
--------------

Each fault is a boolean constant in the model, set to true by ``make faults`` in a copy under ``build/model/``. The fault run passes when the copy fails.

==================================  ===========  ==========================================================  ======================================  ===========
fault                               model        what it removes                                             result                                  states
==================================  ===========  ==========================================================  ======================================  ===========
``BUG_SNOOP_NEEDS_FETCH_CREDIT``    message      a snoop also waits for a `fetch_` credit                    caught, liveness violated               3,488,838
``BUG_HOLD_WITHOUT_ARRIVING``       message      a snoop to a P line is held without the fill-arriving flag  caught, liveness violated               4,253,626
``BUG_NO_DRAIN``                    message      reads are issued at once after a reset                      caught, CQID reused while open at host  9,911
``BUG_CANCEL_CLEARS_READY``         message      a cancelled release clears its slot's ready bit             caught, liveness violated               3,518,408
``BUG_NO_FILL_CANCEL``              message      no cancel for a fill between data read and commit           caught, released line older than write  355,066
``BUG_SNOOP_PASSES_DATA``           message      a snoop may overtake data sent before it                    caught, released line older than write  123,819
``BUG_NO_INTERLOCK``                cycle        the set interlock at the tag port                           caught, line found in two ways          1,085,329
``BUG_NO_CORRECTION``               cycle        the one-stage correction of the hold match                  not caught (see Findings)               2,255,582
``BUG_NO_REARM``                    cycle        a report for a slot with a release in flight is ignored     caught, open work after drain limit     2,089
``BUG_HOLD_WITHOUT_ARRIVING``       cycle        a snoop to a P line is held without the fill-arriving flag  caught, open work after drain limit     81
``BUG_NO_FILL_CANCEL``              cycle        no cancel for a fill captured at r+1 or r+2                 caught, released line older than write  2,352
``BUG_NO_ARRIVE_SKEW``              cycle        the snoop delay register (mark may come two edges late)     caught, released line older than write  2,413
==================================  ===========  ==========================================================  ======================================  ===========

The surviving fault ``BUG_NO_CORRECTION`` is listed in the Makefile, so ``make faults`` reports it without failing, and it fails on any other fault that survives, times out or gives no result. The liveness failures give no trace in Rumur. The fault runs took from under one second to 185 s each.

Left out
--------

The following is not modelled:

- More than one bank and set. The set interlock is therefore only checked against ops to the same set, and the bank and set hash is not modelled.
- A second slot. With two slots, an earlier version of the message model (before the data SRAM copy was added) reached 5.2 million states and passed in 196 s, which covered the retry of a lookup that hits a line bound to another slot. Its fault runs and the reset variant then exceeded five minutes in the liveness pass, so both models were cut to one slot. The retry path is now covered only by a lookup that finds no free way.
- Eviction of an unbound filled line. With two addresses and two ways a lookup always finds a free way unless a held snoop keeps it.
- In the cycle model, the CQID, the read limit, D2H credits and response credits. The host takes every `fetch_` at once and returns the credit in the same edge. The spine registers on `ready_` and `rd_` are merged into one edge each.
- In the cycle model, more than one new input a cycle. At most one of a snoop, a lookup, a fill-arriving mark, a fill or a grant is new in each edge, which keeps every one-edge spacing but not two inputs in the same edge.
- In the cycle model, the deadlock check covers one fair schedule (eager host and fabric), not every fair schedule.
- Block reset in the cycle model. The reset timing of the two reset registers at the top and two in each bank is left to simulation.
- Data values. Data is represented by its address, its freshness and its poison flag.

Rules fixed by the models
-------------------------

The following rules were left open before the models and are needed for them to pass. They belong to the specification.

1. Link order. H2D data that the host sent before a snoop must be taken by the block no later than that snoop. Where both arrive in one cycle the data is the older. Without this, a snoop to a P line is answered as a miss before its data arrives, and a line older than the host's write is released (fault ``BUG_SNOOP_PASSES_DATA``).
2. Replay priority. A held snoop whose line no longer waits for its fill goes ahead of every new snoop and lookup of its set at the tag port, except that a lookup may enter while the replay waits for a response credit. Counterexample without it: two snoops to an unbound line are held, the fill commits, the first (SnpInv) replays and frees the line, and a third snoop to that address misses and is answered ahead of the second, which is still held.
3. A way with a held snoop is never chosen for allocation, even when it is free. Counterexample without it: the replayed SnpInv above frees the way, a lookup to another address takes it, and the second held snoop is then matched to the wrong line.
4. A held snoop whose line has become free or has gone back to P without the fill-arriving flag is answered as a miss (RspIHitI) on replay.
5. Hold queue space. A snoop enters the tag port only when a hold entry is free that no snoop in flight has reserved. A held snoop returns its response credit at commit, and its replay takes one again at the tag port.
6. Victim choice. The lowest free way with no held snoop, else the lowest unbound filled way with no held snoop, else the lookup is refused.
7. Tag write-back. Only a lookup that allocates a way writes the tag set back. The write takes the tag port on the edge after its commit, ahead of every read, and a replay reads the tags like any other op.
8. Ready report. One report a cycle a bank, lowest way first, formed from the line state of the previous edge. A report may leave in the same edge as a recall of that line. The grant that follows is then cancelled at commit, and the refill reports again.
9. The `fetch_` credit is taken when a lookup enters the tag port and returned at commit when no read is sent.
10. After a block reset the link layer grants its D2H request and response credits again. Responses still inside the block at reset are lost, and their snoops are presented again.
11. Drain. No read is issued after a reset until every read that was open at the host at the reset has returned its data to the block and that data has been dropped. The post-reset drain time must cover the host's latency, the snoops presented again and the fills their answers release.

Findings
--------

The one-stage correction of the hold queue match never changes the match while the set interlock holds. The interlock keeps the op one stage ahead out of the set of the op at commit, and only an op of the same set inserts or removes a held snoop of that set. The cycle model passes with the correction removed, and an assertion in the model compares the corrected match with the queue at every snoop commit. The correction is only needed if the interlock is relaxed, for example for snoops that do not allocate. It is kept in the pipeline as a guard.
