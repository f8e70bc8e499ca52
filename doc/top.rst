Top level
=========

The top level ``akola_hsp`` holds everything outside the four bank slices: the west port, the read tracker, the configuration registers, the release scheduler, the crossbar spine and the east line output. Every path between a port and a bank has a fixed register count that does not depend on the bank, so the four banks show the same latencies. Edges are counted from the edge that registers an input at a block port, as in the interface specification.

Units
-----

============================ ===============================================================================================
Module                       Content
============================ ===============================================================================================
``akola_hsp``                reset registers, unit and bank instances, top scan outputs
``hsp_west_port``            west port registers, D2H credit counters, H2D credit returns, snoop input queue and snoop delay
                             register, per-bank response queues, ``rsp_`` credits to the banks
``hsp_read_tracker``         per-bank fetch queues and ``fetch_`` credits, CQID allocation, outstanding flags, CQID-to-bank
                             flops, two ``hsp_rf_128x64`` for the set and way of each CQID, read limit, post-reset drain,
                             fill steering, fill-arriving marks, fill announcement, fill delay registers
``hsp_config``               configuration registers
``hsp_release_scheduler``    schedule port registers, hash of each lookup, ``look_`` credits, slot table in one
                             ``hsp_rf_128x64``, retries, ready list, grant with the fill veto, output queue credits,
                             reset registers of the east strip
``hsp_crossbar``             spine registers: request routing to the banks, fill broadcast, bank outputs, release line merge,
                             configuration writes, the spine's reset register
``hsp_line_out``             two east output registers presented in turn and the output queue behind them
``hsp_line_out_select``      one slice of the east output multiplexer, with its own copy of the presented-register pointer
``hsp_line_hash``            bank, set and tag of a line address
``hsp_first_set``            lowest set bit of a vector, as an index and as a one-hot vector
``hsp_round_robin``          rotating priority over a request vector
``hsp_credit_counter``       credits held by a sender
``hsp_credit_return``        initial credits and credit pulses of a receiver
``hsp_rf_128x64``            wrapper of ``fakeregfile_128x64``
============================ ===============================================================================================

Clock gates (``hsp_clock_gate``, test enable on ``scan_en``) sit on the fill stages, the fill and line spine registers, the output queue entries and each of the two output registers, the entries of the snoop, response and fetch queues, and the ready location of each slot. Port registers are not gated. In simulation a gated register samples a delta cycle after the clock edge and would take the value that a testbench drives on that edge.

Register file
~~~~~~~~~~~~~

``fakeregfile_128x64`` has separate write and read ports on one clock. A write stores ``wdata_in`` under ``wmask_in`` at ``waddr_in`` on the edge of ``wclk`` with ``wen_in`` high. A read registers ``raddr_in`` on the edge of ``rclk`` with ``ren_in`` high and drives ``rdata_out`` 218 ps after that edge (Liberty), so the data is used in the cycle after the read edge. The output holds while ``ren_in`` is low. A read and a write of one word on the same edge return the old word. The wrapper ties the mask high. The top never reads a word in the cycle it is written: a CQID is read at least two edges after its request was issued, and a slot table entry is read for a retry at least eight edges after its FETCH.

Line hash
---------

A line address A[51:6] is split as follows.

========== ===============================================================================================
Field      Value
========== ===============================================================================================
bank       XOR of every two-bit group of A[51:6]
set        XOR of the six-bit groups A[13:8], A[19:14], ... A[49:44] and A[51:50] in the two low bits
tag        A[51:14]
========== ===============================================================================================

The read tracker rebuilds the address of a read from tag, set and bank. A[13:8] is the set XOR the six-bit groups of A[51:14], and A[7:6] is the bank XOR the two-bit groups of A[51:8].

Pipelines
---------

Snoop
~~~~~

A snoop with no contention is answered in 9 cycles.

==== ======================================== =================
Edge Register                                 Unit
==== ======================================== =================
0    snoop port register                      west port
1    snoop delay register                     west port
2    snoop spine register                     crossbar
3    bank input register                      bank
4    tag SRAM read                            bank
5    tag data register                        bank
6    commit register                          bank
7    bank output register (``rsp_``)          bank
8    response spine register                  crossbar
9    ``d2h_rsp`` port register                west port
==== ======================================== =================

The snoop input queue is bypassed when it is empty, and the response queue of each bank is bypassed when it is empty, so the pipeline has no other register. The snoop delay register is there so that a fill-arriving mark for data that arrived in the same cycle as the snoop reaches the bank no later than one edge after the snoop (see Fill).

Release
~~~~~~~

A granted release reaches the east port in 8 cycles.

==== ======================================== =================
Edge Register                                 Unit
==== ======================================== =================
0    grant register                           scheduler
1    release spine register                   crossbar
2    bank input register (``rel_``)           bank
3    data SRAM read                           bank
4    read data register                       bank
5    commit register                          bank
6    bank output register (``rd_``)           bank
7    line spine register                      crossbar
8    east output registers (two, in turn)     line output
==== ======================================== =================

The output queue is bypassed when it is empty.

Release lines never meet in the spine, so the line spine register takes an and-or of the four banks' ``rd_`` fields. The bank's release pipeline has a fixed depth, so the crossbar knows five edges ahead which bank's line will arrive: it delays its own ``rel_`` valids by five registers and selects the line with them, rather than with ``rd_valid``, whose fan-out to 512 bits would start late at the bank pin. An assertion checks that the delayed valids equal ``rd_valid`` in every cycle.

FETCH to grant
~~~~~~~~~~~~~~

A FETCH of a filled, unbound line is granted exactly 10 edges after the schedule port registers it, and its line is launched on the east port 18 edges after it.

==== ======================================== =================
Edge Register                                 Unit
==== ======================================== =================
0    schedule port register                   scheduler
1    lookup register                          scheduler
2    lookup spine register                    crossbar
3    bank input register (``look_``)          bank
4    tag SRAM read                            bank
5    tag data register                        bank
6    commit register                          bank
7    bank output register (``ready_``)        bank
8    ready spine register                     crossbar
9    ready flops                              scheduler
10   grant register                           scheduler
==== ======================================== =================

Fill
~~~~

H2D data is never stalled. Its header is checked in the cycle after the port registers it, and the data follows a fixed path to the bank. The data port register also holds the CQID decoded into two one-hot groups (CQID bits 7 to 4, qualified by the valid and by bits 11 to 8 being zero, and bits 3 to 0), so that the outstanding flag and the bank of the CQID are found one gate after the register. The 512-bit fill stages hold the line in alternating polarity, because the kit's scan flop has only an inverted output, and each stage then takes the one before it without an inverter. The line spine register and the output queue hold the released line inverted for the same reason.

==== ================================================== =========================================================
Edge West strip and spine                                Effect
==== ================================================== =========================================================
0    data port register (header and line)                CQID checked against the outstanding flags
1    fill stage 1, register file read, announcement      outstanding flag cleared, announcement in the spine
     spine register
2    fill stage 2 (fill-arriving mark)                   scheduler veto register loaded
3    fill stage 3, mark spine register                   no grant to the fill's bank at this edge
4    fill spine register, bank input (``arrive_``)
5    bank input (``fill_``)                              fill-arriving flag set
6    data SRAM write                                     line filled
==== ================================================== =========================================================

Data whose CQID is above 255 or not outstanding is dropped at edge 1 and leaves no mark, announcement or fill. The set and way come from the register file of the CQID's half (CQID[7] selects it) and the bank from the CQID-to-bank flops. The mark reaches the bank at edge 4, one edge before the fill, and the fill is captured at edge 5. A snoop registered at the port at the same edge as the data header is captured by the bank at edge 3, so the mark reaches the bank one edge after the snoop and is seen at the snoop's commit.

Fill veto
~~~~~~~~~

A release granted at edge g is captured by its bank at edge g + 2, and a fill is captured at edge 5 after its header. The two would meet in one bank if g = 3, so the grant at edge 3 must not name the fill's bank. The announcement needs three edges to reach the grant logic: it is computed from the header register and the CQID-to-bank flops, registered in the spine at edge 1 and in the scheduler's veto register at edge 2. The CQID-to-bank flops hold the bank one-hot, so the announcement is found as a veto for each bank, as deep as the outstanding check, and crosses the die without a decoder at either end. The veto register masks every ready slot of that bank from the grant at edge 3. This fixes the fill delay: one edge later for the announcement would need a fourth 512-bit fill stage, and one edge earlier would put the fill ahead of its mark.

=============================================== =======
Offset                                          Edges
=============================================== =======
header register to bank input (``fill_``)       5
header register to bank input (``arrive_``)     4
header register to scheduler veto register      2
vetoed grant edge after the header register     3
grant register to bank input (``rel_``)         2
=============================================== =======

One grant edge of one bank is vetoed for each fill. Every other bank may be granted at that edge, so the veto costs throughput only when all ready slots are in the fill's bank.

Credits
-------

Every request channel between the top and a bank, and every west channel, is credited with one credit per pulse. A sender's counter resets to zero. A receiver holds a pending count that starts at its number of entries, is raised by each entry it frees, and sends one pulse a cycle while it is non-zero and the block is ready.

============== ============ ============ ========= ======================================================================
Channel        Sender       Receiver     Credits   Credit returned when
============== ============ ============ ========= ======================================================================
``h2d_data``   link         west port    8         the data is registered (never stalled)
``h2d_snp``    link         west port    8         the snoop leaves the snoop input queue for its bank
``d2h_req``    west port    link         up to 63  given by the link
``d2h_rsp``    west port    link         up to 63  given by the link
``look_``      scheduler    bank         4 a bank  the bank takes the lookup into its tag pipeline
``snp_``       west port    bank         4 a bank  the bank takes the snoop into its tag pipeline
``fetch_``     bank         tracker      4 a bank  the read leaves the bank's fetch queue
``rsp_``       bank         west port    4 a bank  the response leaves the bank's response queue for the port register
output queue   scheduler    line output  10        the line is taken on the east port, or its release is cancelled
============== ============ ============ ========= ======================================================================

``rel_``, ``fill_`` and ``arrive_`` carry no credit, and neither do the bank outputs ``ready_``, ``retry_`` and ``rd_``, which the top takes from all four banks in every cycle.

Queues
------

========================== =========== ================================ =================================================
Queue                      Entries     Entry                            Sized by
========================== =========== ================================ =================================================
schedule port              2           kind, fields [55:0]              a registered ``sched_ready``
snoop input                8           bank, invalidate, tag, set, UQID ``h2d_snp`` credits
response, per bank         4           opcode, UQID                     ``rsp_`` credits
fetch, per bank            4           tag, set, way                    ``fetch_`` credits
output (with the register) 10          line, slot, poison               the grant-to-take loop
========================== =========== ================================ =================================================

``sched_ready`` is a register, so a packet can arrive in the cycle after the queue has filled. It is high when no more than one entry is held after the edge. The snoop input queue issues its head when the head's bank holds a ``snp_`` credit, so a bank without credits holds back snoops to other banks. The response queues are served by a rotating priority over the four banks while the block holds a ``d2h_rsp`` credit.

Reads
-----

CQID allocation
~~~~~~~~~~~~~~~

The fetch queues are served by a rotating priority over the banks. A read is issued when all of these hold:

* the post-reset drain is over
* the block holds a ``d2h_req`` credit
* fewer reads are outstanding than ``READ_LIMIT``
* a free CQID is held

The free CQID is picked a cycle ahead and held in a register, so the 256 outstanding flags are not searched in the cycle that issues. Two searches run side by side, the lowest free CQID and the lowest free CQID other than the one held, and the issue decision selects between them. The read takes the held CQID, sets its outstanding flag, writes the bank into its CQID-to-bank flops and the set and way into the register file, and loads the ``d2h_req`` port register. Its data clears the flag at edge 1 of the fill, so a CQID can be picked at edge 2 and issued again from then on. The count of reads outstanding is lowered one edge later, at edge 2, from fill stage 1, because the header check is too slow to feed the counter's adder. The count is therefore never below the number of reads outstanding, and a read held back by ``READ_LIMIT`` is only issued one cycle later. A lower ``READ_LIMIT`` stops new reads until enough have completed.

Drain
~~~~~

A counter starts at zero when the top's reset ends and counts every cycle. Reads are held back until the counter has reached ``DRAIN_CYCLES``, compared with the register as it stands, so a write during the drain takes effect at once. The compare sets a drain flag at the next edge, which releases reads and stops the counter, so the compare does not feed the counter's increment. Once reached, the drain is over until the next reset. Data for reads issued before the reset carries CQIDs that are not outstanding and is dropped, and no CQID is reused while such data may still arrive, provided the host answers within ``DRAIN_CYCLES``.

Lookups and retries
-------------------

A FETCH or STAGE at the head of the schedule queue is sent to its bank when the bank holds a ``look_`` credit. The hash is computed as the packet is taken, so each queue entry holds the bank, set and tag. A FETCH also writes its tag and set into the slot table entry of its slot and clears the slot's ready bit. The configuration fields of the schedule channel are loaded into registers at the port in every cycle, and are used only with the CONFIG valid, which is registered as the packet is taken. The free queue entry also takes the port's packet in every cycle and counts it only once it is taken, so neither store waits for the handshake. The write passes the configuration spine register in the crossbar and is written into ``hsp_config`` at the second edge after the packet was taken, because the configuration registers sit in the west strip, across the die from the schedule port. In the queue the CONFIG packet is dropped like a reserved packet.

A refused FETCH comes back on ``retry_`` and sets the retry flag of its slot, and the slot keeps the number of the bank that refused it. A rotating priority over the 128 flags picks one slot, clears its flag, registers its bank and reads its slot table entry, and reads it again every cycle until the lookup register takes it. The registered bank decides the ``look_`` credit, so the slot table read only supplies tag and set. The lookup register takes either the retry or the head packet. When both can go, they take turns, so that neither new lookups nor retries are held back indefinitely.

Ready list and grant
--------------------

The scheduler keeps for each slot a ready bit and the bank, set and way of its last ready report, in flops. A report sets the bit and overwrites the location. Up to four reports, one from each bank, are taken in one cycle. The ready and retry spine registers hold each bank's slot number decoded into two one-hot groups (slot bits 6 to 4, qualified by the valid, and bits 3 to 0), so that after the wire across the east bank column a slot matches a report with one gate.

A slot is eligible when its ready bit is set and its bank is not vetoed by a fill. The grant takes the first eligible slot in slot order after the last slot granted, when an output queue entry is free, and clears the slot's ready bit. The rotating priority keeps the slots above the last grant as a mask and finds the first eligible slot as a one-hot vector, from a parallel prefix of the requests, so that the location is selected by an and-or and the ready bit is cleared without decoding a slot number. The one-hot grant is registered with the grant, and the and-or that selects the location runs in the next cycle, on the way to the release spine register. A bound slot keeps its bank, set and way until its line is released, so a report for the granted slot in the cycle of its grant repeats the location it had, which an assertion checks. The veto is applied to each report by the bank it came from, so the eligibility does not wait for the reported location. A report in the same cycle as the grant of its slot sets the bit again, because it may follow a cancelled release. A cancelled release returns only its output queue entry. The ready bit stays as it is, and the slot waits for its next report. A grant for a slot whose line has changed is cancelled by the bank, so a spurious grant costs one output queue entry for eight cycles and nothing else.

Output queue
------------

A grant takes an output queue entry. Its line is in the east output register at edge 8 and, with ``line_ready`` high, is taken at edge 9, which frees the entry for the grant at edge 10. One line per cycle therefore needs 10 entries, which is also the most lines that can be in flight between grant and port. Two east output registers are two of the entries, and eight more queue behind them. The two are presented in turn: a pointer names the one on the port, and ``line_valid`` is its full flag. A second pointer names the next to fill, and a line is loaded into it only while its full flag is clear, from the head of the queue, or straight from the line spine register when the queue is empty. A register freed by a take is therefore loaded one cycle later at the earliest, while the other register is presented, so one line a cycle still leaves. The multiplexer in front of the port is cut into eight slices of 65 bits (``hsp_line_out_select``), each with its own copy of the pointer, kept apart in synthesis, so that no select drives more than 65 bits; an assertion holds every copy equal to the pointer. ``line_ready`` reaches only the two full flags, the pointer and its copies, the second pointer and the credit return, never the 520 data inputs or a clock gate's enable: it arrives at the end of its 445 ps budget, and a single output register loaded through it missed setup at the top's tree stage (runs T27, T28p and T28q, RTL change after freeze in the top's run records). ``line_valid`` stays high with the same fields until ``line_ready`` is seen high.

Throughput
----------

The block is sized for one line in and one line out per cycle under the sustained workload. H2D data is never stalled, and its credits return two edges after it is registered, well inside the 8 credits. The bank launches ``look_credit`` one edge after its tag port takes the lookup, so a ``look_`` credit is used again seven edges after the lookup register took it, and four credits carry four lookups in seven cycles to one bank (0.573 lookups a cycle measured to one bank, 0.999 over two). The hash spreads sequential and power-of-two strides over the four banks. Each bank can have four reads waiting in the top, and 256 CQIDs cover one read a cycle over a host latency of 96 cycles with room to spare. The ready list holds every slot, so a grant is held back only by a full output queue or when every ready slot is in the bank vetoed by that cycle's fill. Snoops at one in four cycles need far less than the four ``snp_`` and ``rsp_`` credits of each bank.

Reset
-----

``rst_n`` passes through two registers in the top. The first gates every west and east valid, ``sched_ready`` and every credit pulse, so nothing leaves the block from the edge that samples ``rst_n`` low. The second resets the top's logic and drives ``rst_n`` of every bank, which passes it through two registers of its own. Two more registers in the top follow the banks' pair, so that the top knows when the banks are out of reset.

Each slice has its own copies of these registers, so that no reset net crosses the die within a cycle. The west strip's pair is in ``akola_hsp`` next to the ``rst_n`` pin. The release scheduler holds the east strip's pair and samples ``rst_n`` at the port like the west one, so the east outputs and the east units get their reset from registers in their own strip, together with a copy of the first bank-following register. The crossbar holds the spine's second register, fed from the west first register, which resets the spine registers and drives ``rst_n`` of the four banks. Every copy sees the same ``rst_n`` through the same number of registers, so all copies agree on every edge and the reset timing at the ports is the same as with one pair.

==== ============================== ===============================================================
Edge Register low                   Effect
==== ============================== ===============================================================
0    first top register             port valids, ``sched_ready`` and credit pulses held low
1    second top register            top registers cleared from edge 2
3    second bank register           bank registers cleared from edge 4
==== ============================== ===============================================================

Edges are counted from the edge that first samples ``rst_n`` low. When ``rst_n`` is low for L cycles, the top's registers are cleared at edges 2 to L + 1 and the banks' at edges 4 to L + 3. The minimum length of 8 cycles keeps every part of the block in reset together for six edges, so no part runs while another is being cleared. After ``rst_n`` is sampled high, ``sched_ready`` rises and the initial credits start three edges later, when the banks leave reset. Inputs are ignored until then, except the ``d2h_req_credit`` and ``d2h_rsp_credit`` pulses. Their port registers are cleared by the second top register and do not wait for the banks, so these pulses are counted from the second edge after ``rst_n`` is sampled high. The top gives the banks their initial ``fetch_`` and ``rsp_`` credits only once they are out of reset, and the banks' ``look_`` and ``snp_`` credits reach counters that are already running.

Reset clears every valid, queue pointer, credit counter, ready and retry flag, outstanding flag and configuration register. Data registers and register files are not reset, because a valid or a flag guards every use.

Scan
----

The top's own chains are ``scan_in[19:16]`` and ``scan_out[19:16]``, and bank b uses ``scan_in[4b+3:4b]`` and ``scan_out[4b+3:4b]``. In the RTL the top's own scan outputs are tied low and its scan inputs are not read. The chains are inserted during implementation.
