Bank
====

The bank partition ``hsp_bank`` holds 256 lines of 64 bytes, their tags and ownership state, and the snoops that wait on them. It is placed four times. Each bank serves the lookups, snoops, fills and releases that the top routes to it, and it orders them at its tag port. Every input is captured in a bank input register and every output leaves from a bank output register. Cycles in this document are counted in clock edges at the bank pins, edge 0 being the edge that captures the input.

The bank contains these units:

================== ==================================================================================
Unit               Content
================== ==================================================================================
``hsp_tag_pipe``   lookup and snoop input queues, tag port arbiter, tag SRAM, compare, way choice, commit
``hsp_line_state`` state and flags of the 256 lines in flops, ready report picker, refetch picker
``hsp_hold_queue`` ``HOLD_DEPTH`` held snoops, per-line order, replay picker
``hsp_data_array`` four 256x128 data SRAMs, fill write and release read, read data register
================== ==================================================================================

Storage
-------

A line is addressed by set (0 to 63) and way (0 to 3), and its line number is {set, way}. The tag SRAM (64x256) holds one word per set with four 64-bit fields. Way w uses bits [64w+37:64w] for its tag (address bits A[51:14]). The upper 26 bits of each field are written as zero and never read. The SRAM has no write mask, so a tag is written by writing back the whole set.

The 512-bit line is spread over the four data SRAMs, with bits [128k+127:128k] in SRAM k. Every data SRAM is addressed by the line number. The data SRAMs have one port. A fill writes all four in one cycle and a release reads all four in one cycle. The top never captures a fill and a release in one bank at the same edge, so the two never meet at the port.

A tag in the SRAM counts only while its line is not I. Freeing a line changes only its flops and leaves the tag SRAM as it is.

Pipelines
---------

The tag pipeline carries lookups, snoops, replays of held snoops and refetches. Its commit cycle holds the tag compare of four 38-bit tags, the way choice and the hold-queue check.

===== ======================== ============================================================================
Edge  Register                 Work in the cycle that ends at the next edge
===== ======================== ============================================================================
0     input queue entry        tag port arbitration, tag SRAM address
1     tag SRAM read            hold queue probed and line state of the set read, both for the read stage
2     tag data register        tag compare, way choice, hold check, decision
3     commit                   line state, hold queue and commit register written, write-back at the tag port
4     bank output register     ``fetch_``, ``retry_``, ``rsp_``
===== ======================== ============================================================================

A snoop with no contention is therefore answered on ``rsp_`` 4 edges after it is captured, and a FETCH that finds its line filled and unbound is reported on ``ready_`` 4 edges after it is captured.

The fill and release paths run beside it with fixed latencies.

================ ===================== ========================== ========================================
Path             Captured at edge      Data SRAM                  Commit and output
================ ===================== ========================== ========================================
fill             c                     written at c+1             line F at c+1
arrival mark     a                     none                       fill-arriving flag set at a+1
release          r                     read at r+1, data at r+2   checked and committed at r+3, ``rd_`` at r+4
================ ===================== ========================== ========================================

Tag port
--------

One op a cycle uses the tag port. The arbiter grants in this order of priority, with the one exception given below for snoops:

1. the write-back of the op committed at the last edge
2. a replay of a held snoop
3. a snoop from the snoop input queue
4. a refetch
5. a lookup from the lookup input queue

A replay and a snoop enter only while the bank holds an ``rsp_`` credit, and a snoop also needs a free hold queue place. Places are counted as the held entries plus the snoops in the read and data stages. A refetch and a lookup enter only while the bank holds a ``fetch_`` credit. The credit is taken at the tag port and given back at commit when the op sends nothing on that channel (a lookup that hits or is refused, a snoop or replay that is held).

Two claim flags bound the order of priority, so that no requester is held back indefinitely:

- The refetch's claim is set when a snoop enters while the refetch can enter too (the snoop passes over it), and it is cleared when the refetch enters.
- The lookup's claim is set when a snoop or a refetch enters while the lookup at the head of its queue can enter too, and it is cleared when that lookup enters.
- A snoop does not enter while a refetch or lookup that holds a claim can enter, and a refetch does not enter while a lookup that holds a claim can enter.

The refetch candidate register and the head of the lookup queue change only when their op enters, so a claim always belongs to the op that was passed over. Ops of other sets that enter between two contests, while the claimant's set is interlocked, leave its claim in place.

Replays are bounded by the snoops held before them. A requester that was passed over keeps its claim until it enters, so an op that keeps asking enters within a few contests, while ops of other sets go on: snoops never win two contests in a row against the same waiting refetch or lookup, nor refetches against the same waiting lookup.

Snoops and lookups from the input queues do not enter while the hold queue has an entry that may replay (valid, first, go and not busy) but is not yet in the replay candidate register. This keeps a snoop to a line that a replay has just freed from being answered ahead of the line's next held snoop.

The lookup and snoop input queues have four entries each and are served in order. Their entries are written directly from the pins, so an op captured at edge 0 can be granted in the cycle after.

Set interlock and write-back
----------------------------

A lookup that misses writes back its whole set at the tag port in the cycle after its commit. To avoid an op that reads stale tags, an op waits at the tag port while its set equals the set of the op in the read stage or in the data stage. The write-back has the highest priority, so it takes the port in the cycle after its commit and no op reads the set before the write is done. Two ops of one set are therefore at least three edges apart at the tag port, and an op waiting on its set holds up the ops behind it in its own input queue only.

Lookups
-------

A lookup carries its kind (FETCH or STAGE), tag, set and, for FETCH, its slot. A line hits when it is not I and its tag is equal to the lookup's. One address is in at most one way of a bank.

================================ ================================= ======================================
Case                             FETCH                             STAGE
================================ ================================= ======================================
hit, line unbound                line bound to the slot            no change
hit, line bound                  refused, ``retry_`` with slot     dropped
miss, a way free or evictable    way taken, ``fetch_``             way taken unbound, ``fetch_``
miss, no such way                refused, ``retry_`` with slot     dropped
================================ ================================= ======================================

A FETCH that binds a P line is reported on its fill. A FETCH that binds an F line is reported by the ready picker in the cycle after its commit, unless a snoop is held on the line.

On a miss the lowest free way is taken (I, with no held snoop). With no free way, the lowest evictable way is taken (F, unbound, with no held snoop). The evicted line is dropped silently, since every line is clean. The taken line becomes P, bound to the slot for a FETCH, and its other flags are cleared. Its tag is written back in the next cycle, and ``fetch_`` with tag, set and way leaves at the output register in the same edge as the write-back.

Snoops
------

A snoop carries its tag, set, UQID and whether it invalidates (``snp_inval``). It is answered from the line it hits, as below.

================================================ ======================== =============================================
Line hit                                         Response                 Line afterwards
================================================ ======================== =============================================
none                                             RspIHitI (0x4)           none
any line with a held snoop                       none, held               held behind the older snoops
P with the fill-arriving flag                    none, held               waits for the fill
P without the fill-arriving flag                 RspIHitI (0x4)           unchanged
F, non-invalidating snoop                        RspSHitSE (0x1)          unchanged
F, invalidating snoop, bound                     RspIHitSE (0x5)          recalled: P with refetch pending, slot kept
F, invalidating snoop, unbound                   RspIHitSE (0x5)          I
================================================ ======================== =============================================

A fill-arriving mark captured no later than one edge after a snoop is captured is seen by that snoop. Such a mark sets the flag at edge 2 at the latest, and that is the edge at which the snoop's view of its set is registered, with the arrivals of that edge applied.

Hold queue
----------

The hold queue has ``HOLD_DEPTH`` entries (8 to 32, 8 as built, the value that brings the bank nearest its planned 24,000 cells). An entry holds the set, way, UQID and invalidate bit of a held snoop. Its flags are kept in flops:

=========== =================================================================
Flag        Meaning
=========== =================================================================
valid       the entry holds a snoop
first       the oldest held snoop of its line
last        the youngest held snoop of its line
next        index of the next younger entry of the same line (while not last)
go          set at insertion unless the line is P with the fill-arriving flag, and on every entry of the line at the edge its fill commits
busy        the entry is the replay candidate or in the tag pipeline
=========== =================================================================

A snoop held on a line with no held snoop becomes first and last. A snoop held behind others becomes last, and the previous last entry of the line points to it. The entries of a line are thus a list in arrival order. Entries of different lines are independent and may replay in any order.

The queue is probed beside the tag read. For the set in the read stage it registers, per way, which entry is the last of that way's line. At commit the hit way selects that probe: a line has held snoops when its way has a last entry, and a new held snoop is linked behind that entry. The probe sees every change that can concern its set. The only queue change between the probe and the commit is made by the op one stage ahead, which is of another set because of the set interlock, so the probe needs no correction at commit. An assertion checks that the read and data stages never hold the same set.

The replay picker takes the lowest entry that is valid, first, go and not busy into the replay candidate register while the register is empty, and the candidate enters the tag port with replay priority. The candidate register is loaded again one edge after its replay enters the tag port at the earliest, so replays enter at most every other cycle. The replay is evaluated at commit on its way's line like a new snoop to that line. If the line is P with the fill-arriving flag again, the snoop stays in the queue with go cleared until the next fill. With a host that keeps its rule of sending no data while its snoop is unanswered this does not occur, because a recall by an older snoop of the line leaves the line P without the flag. Otherwise it is answered, the entry is removed and the next entry of the line becomes first. When the removed entry was the last of its line, the line's held flag is cleared.

A line freed by an invalidating replay keeps its held flag until its last held snoop is answered. It cannot be taken by a lookup in that time, so the remaining snoops are answered as misses on the same address.

Line state
----------

Every line has these flops:

=============== ====== ======== ============================================================
Field           Width  Reset    Meaning
=============== ====== ======== ============================================================
state           2      I        I (free), P (read outstanding), F (filled)
bound           1      0        bound to a slot
slot            7      none     slot number, valid while bound
refetch         1      0        recalled, a refetch is still to be sent
fill-arriving   1      0        the fill has been accepted at the west port
reported        1      0        ready reported since the line last became ready
held            1      0        at least one snoop is held on the line
poison          1      none     poison bit of the last fill
=============== ====== ======== ============================================================

A slot counts only while its line is bound. Every lookup writes its slot into each unbound way of its set, whatever its outcome, so the slot flops do not wait for the tag compare. The line that the lookup binds or takes thus holds the lookup's slot.

The transitions are:

======================================= =============== ================ ==========================================================
Event                                   From            To               Flags
======================================= =============== ================ ==========================================================
lookup miss takes the way               I or F          P                bound for FETCH with its slot, others cleared
FETCH hit on an unbound line            P or F          unchanged        bound
arrival mark                            P               P                fill-arriving set
fill                                    P               F                fill-arriving cleared, poison written
invalidating snoop, bound               F               P                refetch set, reported cleared
invalidating snoop, unbound             F               I
snoop held                              P or F          unchanged        held set
last held snoop answered                any             unchanged        held cleared
refetch taken by the refetch picker     P               P                refetch cleared
ready report                            F               F                reported set
release                                 F               I                bound and reported cleared
release cancelled                       any             unchanged        reported cleared
======================================= =============== ================ ==========================================================

Commit order
------------

Within one edge the bank applies the changes in this order: the pickers' flag changes, the fill, the tag pipeline op, the release, the arrival mark.

The tag pipeline reads the state of its set's four lines one cycle before commit, beside the tag read, and registers it with the fill, release and arrival marks that commit at the same edge already applied. The tag pipeline op committing at that edge is of another set, because of the set interlock. At commit the view is corrected for the fill of the same cycle, so a snoop that commits with the fill of its line answers from the filled line. That correction is also prepared one cycle ahead, by comparing the fill at the bank pins with the set in the read stage. The release is checked after the tag pipeline op of the same cycle (see below). A ready report that a recall overtakes at the same edge is harmless, because the line is reported again after its refill.

Ready reports
-------------

A line is ready when it is F, bound, has no held snoop and is not reported. The ready picker takes the lowest ready line each cycle from the flops and sends its slot, set and way on ``ready_`` at the next edge, setting the reported flag. One report leaves per cycle. A line that waits to be reported keeps its ready condition until the picker takes it.

The reported flag is cleared on recall and on release, so every line that becomes ready again is reported again. A report may be stale when it reaches the scheduler. The release check at commit makes such a grant harmless.

Refetch
-------

A recall leaves the line P with its refetch flag. The refetch picker takes the lowest such line into the refetch candidate register and clears its flag. The candidate enters the tag port with refetch priority while the bank holds a ``fetch_`` credit. At its commit it sends ``fetch_`` with the tag read from its way, so no tag is kept in flops. The line stays bound to its slot and is reported again after the refill.

Release check and cancel
------------------------

A release carries set, way and slot. Its data is read at r+1 and its line is checked at commit (r+3). The line's state, binding, slot, held flag and poison are read one cycle ahead, in the cycle that ends at r+2, and registered. The release goes out (``rd_cancel`` low, line freed) only if all of these hold:

* the line is F and bound to the release's slot
* no snoop is held on the line
* no fill to its set and way was captured at r+1 or r+2
* no tag pipeline op that changes its line (an allocate, bind, slot write, recall, free, hold or unhold of its way) committed at r+2, and no release of the same line committed at r+2
* no invalidating snoop or invalidating replay committing at r+3 recalls or frees its line

Otherwise the release is cancelled, and ``rd_valid`` leaves with ``rd_cancel`` high. The last three conditions cover every change to the line that the registered read cannot see. A tag pipeline op of the set that leaves the line unchanged (a refused lookup, a snoop to another line, a lookup that takes another way) does not cancel the release. Every cancel clears the line's reported flag, so a line that is still ready is reported again and its slot is granted again. A cancel can therefore cause a second report of a slot that has already been reported, and the scheduler handles it like any stale report. ``rd_poison`` is the line's poison flag as read for the check.

Credits
-------

================ ========= ========================================================================
Credit           Initial   Rule
================ ========= ========================================================================
``look_credit``  4         returned by the bank, one pulse per lookup queue entry, launched one edge after the tag port takes the entry
``snp_credit``   4         returned by the bank, one pulse per snoop queue entry, launched one edge after the tag port takes the entry
``fetch_credit`` 0         given by the top, one taken per lookup or refetch at the tag port, returned at commit when no ``fetch_`` is sent
``rsp_credit``   0         given by the top, one taken per snoop or replay at the tag port, returned at commit when the snoop or replay is held
================ ========= ========================================================================

The bank returns its 4 initial credits of each kind as one pulse a cycle once its reset has ended. A credit owed at the same time as an initial credit waits for the next cycle.

Reset
-----

``rst_n`` from the top passes two bank reset registers. The second one is the synchronous reset of the bank. Every valid, line state and flag, queue pointer and count, hold queue entry flag, credit counter and credit return is cleared. Wide data registers (queue entry fields, tags, lines, slots, poison) have no reset, because each is written before it is read. At the edge that first samples ``rst_n`` low the bank still captures its inputs and launches its outputs as before the reset. From the next edge, while either reset register is low, it captures no input and every output valid and credit is low. The first initial credit pulse is launched at the second edge after the bank samples ``rst_n`` high, so a lookup or snoop may be captured in the cycle after its first credit returns.

Registers
---------

================================== ========= ============= ================================================
Group                              Bits      Clock gate    Loaded
================================== ========= ============= ================================================
lookup queue, 4 entries            52 each   per entry     on capture
snoop queue, 4 entries             57 each   per entry     on capture
read stage payload                 71        yes           on a grant
tag data register and payload      227       yes           on a read
write-back tags, ``fetch_`` fields 204       yes           on a lookup or refetch at commit
hold queue entries                 21 each   per entry     on a snoop at commit
fill input register                521       yes           on ``fill_valid``
release read data register         512       yes           one edge after the read
release commit register            521       yes           on a release at commit
``rd_`` output register            521       yes           on a committed release
line state                         256 x 15  no            per line
================================== ========= ============= ================================================

Clock gates are ``hsp_clock_gate`` with ``scan_en`` as test enable. A hold queue entry is clocked for every snoop at commit into the free place, whether or not the snoop is held, because the hold decision comes late in the commit cycle.

Parameters and ports
--------------------

``HOLD_DEPTH`` is the only parameter. Every ``*_valid`` and every credit is a one-cycle pulse carrying one item.

=========================================================================================== ===== =======================================================
Ports                                                                                       Dir   Use
=========================================================================================== ===== =======================================================
``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``                                           in    clock, reset from the top's second reset register, scan
``scan_out[3:0]``                                                                           out   scan chain outputs
``look_valid``, ``look_fetch``, ``look_tag[37:0]``, ``look_set[5:0]``, ``look_slot[6:0]``   in    lookup (``look_fetch`` 1 for FETCH, 0 for STAGE)
``snp_valid``, ``snp_inval``, ``snp_tag[37:0]``, ``snp_set[5:0]``, ``snp_uqid[11:0]``       in    snoop
``arrive_valid``, ``arrive_set[5:0]``, ``arrive_way[1:0]``                                  in    fill-arriving mark
``fill_valid``, ``fill_set[5:0]``, ``fill_way[1:0]``, ``fill_poison``, ``fill_line[511:0]`` in    fill
``rel_valid``, ``rel_set[5:0]``, ``rel_way[1:0]``, ``rel_slot[6:0]``                        in    release
``fetch_credit``, ``rsp_credit``                                                            in    credits for ``fetch_`` and ``rsp_``
``fetch_valid``, ``fetch_tag[37:0]``, ``fetch_set[5:0]``, ``fetch_way[1:0]``                out   read or refetch to issue
``retry_valid``, ``retry_slot[6:0]``                                                        out   refused FETCH
``rsp_valid``, ``rsp_opcode[3:0]``, ``rsp_uqid[11:0]``                                      out   snoop response
``ready_valid``, ``ready_slot[6:0]``, ``ready_set[5:0]``, ``ready_way[1:0]``                out   slot ready
``rd_valid``, ``rd_cancel``, ``rd_poison``, ``rd_slot[6:0]``, ``rd_line[511:0]``            out   released or cancelled line
``look_credit``, ``snp_credit``                                                             out   lookup and snoop credit returns
=========================================================================================== ===== =======================================================

``rel_``, ``fill_`` and ``arrive_`` carry no credit and are never stalled. ``ready_``, ``retry_`` and ``rd_`` are always accepted by the top. ``scan_out`` is tied low and ``scan_in`` is unread in the RTL, because the chains are stitched during implementation.

Assertions
----------

The RTL asserts, while out of reset:

* at most one way hits in a set
* the read and data stages never hold the same set
* a fill and a release never use the data SRAMs in the same cycle
* a held snoop always finds a free entry, and an insert and a replay never commit in the same cycle
* a replay names a valid entry, and a refetch commits on a P line
* credit counters and input queue counts never exceed 4
