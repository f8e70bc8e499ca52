Interface
=========

Akola-HSP is one coherent host streaming port. Its west edge is the link layer's side of the CXL.cache channels and its east edge is a valid/ready port of the accelerator fabric. Every port is synchronous to ``clk``. Inputs are sampled on the rising edge and outputs are launched by registers on the rising edge. This document gives what is seen at the ports and in the configuration registers, fully enough to verify the block from its ports alone.

Addresses are line addresses, A[51:6]. A transfer is counted on the edge that samples it.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

======================= ===== ======= ==========================================================
Port                    Dir   Width   Use
======================= ===== ======= ==========================================================
``clk``                 in    1       core clock, 889 ps in ``func``, 4.0 ns in ``shift``
``rst_n``               in    1       synchronous reset, active low
``scan_en``             in    1       scan shift enable, low in ``func``
``scan_in``             in    20      scan chain inputs
``scan_out``            out   20      scan chain outputs
======================= ===== ======= ==========================================================

Chains 4b to 4b+3 run through bank b (b = 0 to 3) and chains 16 to 19 through the top's own registers. The chains are stitched during implementation. In the RTL the scan outputs are tied low.

West edge
~~~~~~~~~

=========================== ===== ======= ==========================================================
Port                        Dir   Width   Use
=========================== ===== ======= ==========================================================
``d2h_req_valid``           out   1       D2H read request
``d2h_req_data``            out   64      request fields, see below
``d2h_req_credit``          in    1       one request credit per pulse
``h2d_data_valid``          in    1       H2D fill data
``h2d_data_hdr``            in    32      fill header, see below
``h2d_data_line``           in    512     line data, byte 0 in bits [7:0]
``h2d_data_credit``         out   1       one data credit per pulse
``h2d_snp_valid``           in    1       H2D snoop request
``h2d_snp_data``            in    64      snoop fields, see below
``h2d_snp_credit``          out   1       one snoop credit per pulse
``d2h_rsp_valid``           out   1       D2H snoop response
``d2h_rsp_data``            out   16      response fields, see below
``d2h_rsp_credit``          in    1       one response credit per pulse
=========================== ===== ======= ==========================================================

East edge
~~~~~~~~~

=========================== ===== ======= ==========================================================
Port                        Dir   Width   Use
=========================== ===== ======= ==========================================================
``sched_valid``             in    1       schedule or configuration packet
``sched_ready``             out   1       packet taken when both are high
``sched_data``              in    64      packet, see below
``line_valid``              out   1       released line
``line_ready``              in    1       line taken when both are high
``line_data``               out   512     line data, as received from the host
``line_slot``               out   7       slot the line is bound to
``line_poison``             out   1       the host marked the data as poisoned
=========================== ===== ======= ==========================================================

``line_data``, ``line_slot`` and ``line_poison`` are valid while ``line_valid`` is high. Once ``line_valid`` is high it stays high, with the same fields, until the line is taken.

Field formats
-------------

Schedule packets
~~~~~~~~~~~~~~~~

============ ================= ===================================================
Kind         ``sched_data``    Fields
============ ================= ===================================================
FETCH        [63:62] = 0       [52:46] slot, [45:0] A[51:6]
STAGE        [63:62] = 1       [45:0] A[51:6]
CONFIG       [63:62] = 2       [55:48] register, [31:0] value
reserved     [63:62] = 3       taken and dropped
============ ================= ===================================================

Bits not listed are ignored. FETCH stages a line and binds it to a slot. STAGE stages a line with no slot, so that a later FETCH finds it already filled. STAGE is a hint: the block may drop it when the line's set has no free or evictable way.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

======== ================== ====== ========= ================================================================
Register Name               Bits   Reset     Meaning
======== ================== ====== ========= ================================================================
0x00     ``READ_LIMIT``     9      256       most D2H reads outstanding, 1 to 256. The 32-bit value is clamped: 0 is taken as 1 and values above 256 as 256
0x01     ``READ_OPCODE``    5      0x03      opcode sent in ``d2h_req_data[4:0]``
0x02     ``DRAIN_CYCLES``   16     256       cycles after reset in which no read is issued
======== ================== ====== ========= ================================================================

A write to any other register is ignored. Registers are write-only from the fabric. A write to ``READ_LIMIT`` or ``READ_OPCODE`` applies to reads launched at the third edge after the packet is taken and later. Lowering ``READ_LIMIT`` below the number of reads outstanding stops new reads until enough have completed. A write to ``DRAIN_CYCLES`` during the drain is compared with the cycles already counted. A value already passed ends the drain, and reads can then be launched from the fourth edge after the packet is taken. Reset returns every register to its reset value.

D2H request
~~~~~~~~~~~

============ =====================================
Bits         Field
============ =====================================
[4:0]        opcode, from ``READ_OPCODE``
[50:5]       A[51:6]
[62:51]      CQID, 0 to 255 (bits [62:59] are 0)
[63]         0
============ =====================================

H2D data header
~~~~~~~~~~~~~~~

============ ===================================================
Bits         Field
============ ===================================================
[11:0]       CQID
[12]         poison
[15:13]      GO state, not used by the block
[31:16]      reserved
============ ===================================================

H2D snoop
~~~~~~~~~

============ ===================================================
Bits         Field
============ ===================================================
[2:0]        opcode: 1 SnpData, 2 SnpInv, 3 SnpCur
[48:3]       A[51:6]
[60:49]      UQID
[63:61]      reserved
============ ===================================================

SnpInv invalidates the line. Every other opcode, reserved codes included, is treated as a non-invalidating snoop.

D2H response
~~~~~~~~~~~~

============ ===================================================
Bits         Field
============ ===================================================
[3:0]        opcode, see the table below
[15:4]       UQID of the snoop
============ ===================================================

============ ======= ===================================================================
Response     Code    When
============ ======= ===================================================================
RspIHitI     0x4     the line is absent, or its read is outstanding and no fill has arrived
RspSHitSE    0x1     non-invalidating snoop to a filled line, which is kept
RspIHitSE    0x5     SnpInv to a filled line, which is given up
============ ======= ===================================================================

Flow control
------------

West channels
~~~~~~~~~~~~~

Every west channel is credited, with one credit per pulse. The block sends a D2H request only while it holds a request credit, and a D2H response only while it holds a response credit. It starts with no D2H credits after reset, and the link gives them by pulses, at most 63 outstanding on each channel.

After reset the block returns 8 H2D data credits and 8 H2D snoop credits, one pulse a cycle, and then one pulse for each entry it frees. H2D data is never stalled inside the block, so a data credit comes back a fixed few cycles after the data. A snoop entry is freed when the snoop leaves the snoop input queue for its bank.

East channels
~~~~~~~~~~~~~

Both east channels are valid/ready. The block may hold ``sched_ready`` low at any time, for example while its lookup credits to the addressed bank are used up. The fabric may hold ``line_ready`` low at any time, and the block then holds the line and stops granting releases once its output queue is full.

Operation at the ports
----------------------

A FETCH(A, s) results in exactly one line on the east port with ``line_slot`` = s and the data of A. If A is not already staged, the block sends one D2H read for A. A slot is in use from its FETCH until its line is taken, and the fabric never sends a FETCH for a slot in use. There are 128 slots.

A STAGE(A) results in at most one D2H read for A and never in a line on the east port.

Each D2H read carries a CQID that is not outstanding. A CQID is outstanding from its request until its data arrives. Data whose CQID is not outstanding is dropped.

Every snoop taken results in exactly one response with its UQID. Responses need not leave in the order of their snoops.

Bank and set
~~~~~~~~~~~~

The block stores each line in one of four banks, chosen by a hash of the address. The hash decides throughput only, not function, and is given here because a stream of misses that keeps to one bank is limited to about 0.36 lines per cycle by the bank's four ``fetch_`` credits.

* bank = A[7:6] ^ A[9:8] ^ ... ^ A[51:50], every two-bit group of A[51:6]
* set = A[13:8] ^ A[19:14] ^ ... ^ A[49:44] ^ A[51:50], every six-bit group of A[51:8]
* tag = A[51:14]

Each bank holds 64 sets of four ways. One address is in at most one way of the block.

Requests that meet on one address
---------------------------------

The block keeps each line it holds coherent with the host. Host snoops and the block's own releases meet at the bank's tag port, where they are put in one order. The outcomes below follow from that order.

================================================ =====================================================================================
Case                                             Outcome
================================================ =====================================================================================
Two lookups to one set, back to back             Served one after the other. The second sees the first's tag, so one address never takes two ways.
STAGE(A) then FETCH(A, s)                        One read of A. The line is bound to s, whether the fill came before or after the FETCH.
FETCH(A, s) with A bound to another slot         Refused inside the block and retried until A's earlier line has been released. Then A is read again.
Fifth STAGE to a set whose four ways are staged  An unbound filled line with no held snoop is dropped to make room, silently.
STAGE to a set whose four ways are all bound     Dropped.
Snoop to A, A absent                             RspIHitI.
Snoop to A, read outstanding, no fill yet        RspIHitI, at once. The host's data for that read will reflect the snoop.
Snoop to A in the same cycle as A's fill header  Held until the fill is written, then answered as a snoop to a filled line. The data is the older of the two.
Non-invalidating snoop to filled A               RspSHitSE, and A is kept.
SnpInv to filled A, bound, not yet released      RspIHitSE. A is read again from the host (one new D2H read) and the slot later gets the new data.
SnpInv to filled A, not bound                    RspIHitSE, and A is freed.
Two snoops to A while it is held                 Answered in arrival order.
SnpInv and the release of A meet                 Whichever reaches the tag port's commit first acts first. A line released before the snoop carries the old data. A line released after it carries the data read again.
Fill and release of one bank in the same cycle   Never happens. The block schedules releases around fills.
FETCH of a poisoned line                         The line is delivered with ``line_poison`` high. Poison is never dropped.
================================================ =====================================================================================

Throughput and latency
----------------------

The block takes one line of H2D data and delivers one line on the east port each cycle at most. Under the sustained workload (verification document) it delivers at least seven lines per eight cycles in each direction.

Latencies are counted in clock edges, from the edge that registers the input at the port to the edge that launches the output at the port, with no other traffic.

===================================================== ====== ======= ===========================================
Latency                                               Cycles Limit   Path
===================================================== ====== ======= ===========================================
Snoop, ``h2d_snp_valid`` to ``d2h_rsp_valid``         9      11      equal for all four banks
Release, slot grant to ``line_valid``                 8      10      equal for all four banks
FETCH to slot grant, line already filled and unbound  10     none    equal for all four banks
===================================================== ====== ======= ===========================================

The slot grant is inside the block. The third row is specified so that the release latency can be measured at the ports: a FETCH of a filled, unbound line leaves its line 18 cycles after the FETCH is taken.

Reset
-----

``rst_n`` is synchronous and must stay low for at least 8 cycles. The block has one reset and one clock.

From the edge that first samples ``rst_n`` low until the block is ready again, ``sched_ready``, every valid and every credit pulse are low. The block is ready within 4 cycles after ``rst_n`` rises, when ``sched_ready`` rises and the initial H2D credits start. Inputs are ignored until then, except ``d2h_req_credit`` and ``d2h_rsp_credit`` pulses, which are counted from the second edge after ``rst_n`` is sampled high.

Reset clears every line held, every queue, all outstanding CQIDs and all credit counters, and returns the configuration registers to their reset values. The link layer sees its credits return from zero, as after power-up.

The host may still hold reads issued before the reset. Their data arrives with CQIDs that are no longer outstanding and is dropped. No read is issued until ``DRAIN_CYCLES`` cycles after the reset ends, so that no CQID is reused while its old data may still arrive.

The link layer keeps every snoop until it is answered, and presents snoops that were taken but not answered again after reset. The block then holds no line, so they are answered RspIHitI. The drain time covers the fills that the host sends once those snoops are answered.
