Top placement and RTL timing
============================

Runs T1 to T3 placed ``akola_hsp`` on a placeholder bank abstract of the planned 147 um square, and T4 on the bank's own views (abstract 150.9 x 151.0 um, Liberty written from its clock-tree database, one corner a session). Timing is at SS with the functional constraints, ideal clocks and placement parasitics.

=== =========================================== ======== ======== ================
Run Change                                      WNS (ps) TNS (ns) Note
=== =========================================== ======== ======== ================
T1  first placement, scan_en with 355 ps        -420     -2,533   placeholder bank
T2  scan_en budget 0 ps where the flow frees it -394     -446     placeholder bank
T3  top chains on scan bits 19 to 16            -362     -511     placeholder bank
T4  bank views, u_config in the west strip      -344     -455     65% utilization
=== =========================================== ======== ======== ================

In T3 the worst path was a CONFIG write crossing the die, ``u_release_scheduler/write_q`` to ``u_config/read_limit`` (-362 ps). T4's worst paths, with scan_en held low:

=================================================================== ===== ==============================================================
Path                                                                Slack Cause
=================================================================== ===== ==============================================================
``u_bank2`` scan_out to top ``scan_out``                            -343  bank view gives 422 ps clock to output against a 355 ps budget
``u_release_scheduler/veto_q`` to ``grant_set``                     -254  veto fan-out to 128 slots, pick, 128:1 select
``u_west_port/data_cqid`` to ``u_crossbar/announce_east_bank``      -252  CQID-to-bank lookup and the wire to the spine
``u_crossbar/response_valid`` to ``u_west_port/response_count_q``   -235  response queue count
``reset_second_q`` to ``u_release_scheduler/retry_pending_q``       -212  reset fan-out across the die
``u_west_port/data_cqid`` to ``u_read_tracker/outstanding_count_q`` -199  outstanding count
``reset_first_q`` to ``sched_ready``                                -159  east outputs gated by a register at the west edge
=================================================================== ===== ==============================================================

The scan output budget in ``func`` was set to a quarter of the period (222 ps), as shift mode gives its ports, since the chip's test logic reads the scan ports only in shift. The rest are RTL depth, fixed in the RTL after T4: the CONFIG write passes a spine register and takes effect in the second cycle after the packet, the grant uses a registered mask of eligible slots and a one-hot pick, the schedule queue holds hashed entries, the retry path keeps each slot's bank, the counters choose between precomputed sums and the CQID is picked a cycle ahead. Unplaced, with the bank as a black box, the top's worst slack went from -378 to -231 ps (TNS from -82.7 to -1.1 ns), and the outstanding count, the drain counter and the grant were still short. Run T5 placed that RTL with the bank's views from its clock-tree database (B10): WNS -259.6 ps and TNS -91.1 ns at SS, 66% utilization, from ``logs/3_place.log``:

.. code-block:: text

   worst slack max -259.63
   tns max -91109.27
   worst slack min 23.14
   Design area 104873 um^2 66% utilization.

TNS fell by a factor of five. The worst paths now run from each bank's ``scan_out`` to the top's ``scan_out`` ports on the south edge (-260 to -221 ps: the bank's view gives about 420 ps from its clock, and the wire to the pin adds the rest against the 222 ps budget), and from the east copy of the first reset register to the scheduler's configuration registers (-210 ps). Neither is yet fixed. A per-endpoint report of T5 was not written, so the other groups behind these are not listed here.

The top's own logic was 38,251 cells at synthesis in T4 and is 44,039 in T5, above its ceiling of 30,000, and the east strip is 27% full, against the plan's 15%.

Runs T6 to T8
-------------

T6 placed the RTL of T5 again on the bank views written from the bank's clock-tree database of this revision (``ABSTRACT_SOURCE=4_cts``), to have a per-endpoint report to work from: WNS -264.1 ps and TNS -81.5 ns (with ``scan_en`` free, as the flow leaves it), 66% utilization. With ``scan_en`` held low, as sign-off times ``func``, 814 endpoints failed, TNS -34.9 ns:

=============================================================== ======== ========= ==========================================================
Endpoints                                                       Worst    Count     Cause
=============================================================== ======== ========= ==========================================================
``scan_out[*]``                                                 -264.1   15        bank chains of the north banks to ports at the south middle
``u_release_scheduler/config_value[*]``                         -155.6   31        east reset copy placed mid-die, on the CONFIG field enables
``u_release_scheduler/retry_pending_q[*]``                      -141.2   83        second reset register in the west strip, across the die
``sched_ready``, ``line_valid``                                 -136.8   2         east reset copy placed mid-die
``u_crossbar/announce_east_bank[*]``, ``announce_east_valid``   -128.6   3         CQID decode of 256 flags, then the wire to the spine
``u_release_scheduler/eligible_q[*]``, ``g_retry[*].bank_q``    -120.7   159       slot compare after the wire across the east column
``u_release_scheduler/g_packet[*].stored_q[*]``                 -85.6    74        ``sched_valid`` and the reset on 110 entry enables
``u_crossbar/line_data[*]``                                     -83.2    110       ``rd_valid`` fan-out to 512 and-or gates from the bank pin
``u_release_scheduler/grant_set[*]``, ``grant_bank``, ``_way``  -80.0    10        parallel prefix, then a 128-to-1 and-or in one cycle
``u_line_out/g_entry[*].stored_q[*]/SE`` (``scan_en`` free)     -103.0   831       setup of ``scan_en`` at 889 ps, which no mode has
=============================================================== ======== ========= ==========================================================

The bank's view puts 400 to 470 ps between its clock pin and ``scan_out`` (about 420 ps before the 10% derate of the bank's view), so the 222 ps functional budget of the scan ports leaves about 180 ps for the wire. From the channel edge of ``u_bank0`` to the scan ports at the middle of the south edge the output buffer alone took 234 ps on 17 fF.

Fixes in T7:

* Scan ports of each bank on the die edge beside it, above or below the strip or the spine nearest its bank pin, where the wire can be buffered; the top's own chains under their flops (``flow/akola_hsp/floorplan.tcl``). No budget was changed.
* Reset registers for each slice: the release scheduler samples ``rst_n`` at the port for the east strip, and the crossbar holds the spine's second register, which also drives the banks' ``rst_n``. The port timing of reset is unchanged.
* The CONFIG fields and the free schedule queue entry load in every cycle, so no reset or handshake reaches their enables.
* The data port register holds the CQID as two one-hot groups, and the ready and retry spine registers hold the slot number the same way, so a flag or a slot matches with one gate.
* The line spine register selects the bank's line with its own ``rel_`` valids delayed by five registers, checked against ``rd_valid`` by an assertion.
* The one-hot grant is registered and the location is selected in the next cycle, on the way to the release spine register, with an assertion that a report in the cycle of the grant repeats the granted slot's location.
* ``set_false_path -setup -from scan_en`` in the placement hook (``flow/akola_hsp/global_place.tcl``), as the clock-tree stage of the flow already has, because sign-off holds ``scan_en`` at one value in each mode. Its hold check stays.

T7 reached WNS -52.2 ps and TNS -1.8 ns; timing repair had ended at +10.1 ps before detailed placement moved the repair buffers out of the bank columns. From ``logs/3_place.log``:

.. code-block:: text

   worst slack max -52.23
   tns max -1806.83
   worst slack min 23.09
   Design area 105157 um^2 66% utilization.

================================================================= ======== =======
Endpoints (T7, ``func``)                                          Worst    Count
================================================================= ======== =======
``u_release_scheduler/eligible_q[*]``                             -52.2    76
``u_crossbar/bank_rel_set[*]``, ``bank_rel_valid``, ``_way``      -29.0    6
``u_release_scheduler/g_slot[*].location_q[*]``                   -27.7    16
``u_west_port/u_response_link_credits.count_q[*]``                -20.8    2
``scan_out[*]``                                                   -5.6     6
================================================================= ======== =======

Every remaining path starts at a spine register and crosses a bank column, where one buffer drives about 35 fF for 165 to 200 ps. The eligibility of a slot then waited for the bank of the report to select the fill veto. In T8 the veto is applied to each report by the bank it came from, which takes the report's bank off that path.

T8 also carries the cell count work. The kit's scan flop has only an inverted output, so every flop whose true output was used needed an inverter, about 6,500 at synthesis. The 512-bit fill stages now hold the line in alternating polarity, and the line spine register and the output queue hold the released line inverted. That removed 2,860 cells at synthesis (44,095 to 41,235), and the eligibility change another 743 (40,492).

T8 reached WNS -113.2 ps and TNS -6.5 ns, worse than T7. Applying the veto to each report put four veto bits on every slot instead of one selected bit, and the veto still had its decoder (valid and bank to one-hot) after the wire across the east column:

.. code-block:: text

   u_crossbar/announce_east_valid_reg/QN   78.0
   u_release_scheduler/wire25013/Y         292.1   (wire across the east column)
   u_release_scheduler/cell_14546/Y        426.0   (veto decoder)
   u_release_scheduler/fanout1695/Y        591.0   (fan-out to 128 slots)
   u_release_scheduler/eligible_q[98]_reg  926.7   slack -113.2

In T9 the CQID-to-bank flops hold the bank one-hot, and the read tracker finds the announcement as one veto bit for each bank, each an and-or over the 256 CQIDs as deep as the outstanding check. The spine registers the four bits and the scheduler uses them without a decoder. The fill valid and the fill's bank are taken from the same four bits.

T9 reached WNS -43.8 ps and TNS -1.16 ns at SS, with hold at +24.5 ps (ideal clocks). Timing repair ended at -3.8 ps before detailed placement. From ``logs/3_place.log``:

.. code-block:: text

   worst slack max -43.79
   tns max -1156.74
   worst slack min 24.49
   Design area 105351 um^2 66% utilization.
   cells SL   2641    3.0%

================================================================= ======== =======
Endpoints (T9, ``func``)                                          Worst    Count
================================================================= ======== =======
``u_crossbar/bank_rel_way[*]``, ``bank_rel_set[*]``               -43.8    8
``u_release_scheduler/eligible_q[*]``                             -42.7    31
``u_release_scheduler/g_slot[*].location_q[*]``                   -32.6    26
``u_west_port/response_count_q[*]``                               -18.4    3
``u_crossbar/announce_east_veto[*]``                              -4.5     2
others                                                            -3.1     5
================================================================= ======== =======

The one-hot veto costs 1,493 cells: the top's own logic is 41,985 cells at synthesis in T9, against 44,095 in T7 and 44,039 in T5.

=== ======================================================= ========= ========== ======================
Run Change                                                  WNS (ps)  TNS (ns)   Cells at synthesis
=== ======================================================= ========= ========== ======================
T6  T5's RTL on the current bank views                      -264.1    -81.5      44,046
T7  scan ports by bank, reset per slice, shorter RTL paths  -52.2     -1.8       44,095
T8  veto per report, line stages in alternating polarity    -113.2    -6.5       40,492
T9  one-hot veto from the read tracker                      -43.8     -1.2       41,985
=== ======================================================= ========= ========== ======================

T6 counts the setup of ``scan_en`` (as T1 to T5 did) and T7 to T9 do not; with ``scan_en`` held low T6 was -264.1 ps and -34.9 ns.

The two new assertions were each seen to fail on a bad input. With the crossbar's line select taken from the fourth delay register instead of the fifth, the ``sweep`` and ``storm`` runs of the bench stopped on the crossbar's assertion. With the scheduler's assertion inverted (location changed), the ``directed_c`` run stopped on it, which also shows that a report for the granted slot in the cycle of its grant occurs in the bench.

What is still open or was not checked:

* Every remaining path crosses a bank column, where the bank columns have no rows and one buffer drives the whole crossing. Detailed placement moves the repair buffers out of the columns and loses 40 to 120 ps against the repair's own figure (T7: +10.1 to -52.2 ps, T9: -3.8 to -43.8 ps). The flow's detailed placement step is shared with the bank and was not changed.
* Slew violations remain in the release scheduler after placement (worst 435 ps against the 320 ps limit in T9), as in T5 and T6. They are left to the repair after the clock tree.
* The bank views come from the bank's clock-tree database with placement parasitics, so these figures are estimates until the bank's routed views replace them.
* Bench and mutants pass at both levels on the RTL of T9, with the bench figures unchanged (fill 0.99 and release 0.94 lines a cycle, snoop latency 9, release latency 8, spreads 0). The bank caught 27 of 30 mutants and 18 of 20 in control logic. The top caught 28 of 30 and 14 of 20 in control logic, where the bar is 14. Two survivors are in the changed scheduler logic. One keeps a bank 0 report for slot 64 from making the slot eligible in its own cycle, which only delays its grant by one cycle. The other stops a grant from clearing the ready bit of slot 123, which only adds a spurious grant that the bank cancels. A check of the FETCH-to-grant time for every slot and bank, and of spurious grants, would catch both.

Run T10
-------

T10 placed the RTL and floorplan of T9 on new bank views, written from the bank's rebuilt clock-tree database (abstract 154.320 x 154.464 um). The floorplan grew with the bank and placed every scan port as in T9, but the placement stage stopped after global placement, because the fence check found cells of the west strip outside their slice. From ``logs/3_place.log``:

.. code-block:: text

   [INFO GPL-1016] Region 'west_slice' placement finished at iteration 337
   west_slice: 14263 cells, 637 outside
   Error: place.tcl, 13 west_slice: 637 cells left their slice

No database was written, so which cells left the fence and why was not examined, and the top has no placed timing on these views yet. T9, on the views of 150.9 um, stays the best placement.


Run T11
-------

The fence check of T10 measured any overhang of a fenced cell past its fence edge. The check now reports the worst overhang and stops only on a cell more than 1 um outside, which legalization could not mend without moving it across a bank column. On the same RTL, floorplan and views as T10, the 633 west-strip cells over the edge overhung it by at most 0.02 um, and placement went on. From ``logs/3_place.log``:

.. code-block:: text

   west_slice: 14263 cells, 633 over the edge, 0 further than 1 um, worst 0.02 um
   spine_slice: 4435 cells, 0 over the edge, 0 further than 1 um, worst 0.00 um
   east_slice: 23205 cells, 0 over the edge, 0 further than 1 um, worst 0.00 um
   worst slack max -97.95
   tns max -3657.86
   worst slack min 23.20
   Design area 110431 um^2 66% utilization.

Against T9 (-43.8 ps, views of 150.9 um) the worst slack lost 54 ps. The worst paths now run from the spine's fill registers (``u_crossbar/bank_fill_line``) into the banks, across the bank columns, which are 3.4 um wider. The bank's views here are written from its clock-tree database, so both figures are estimates. T11 is the placement that the top's clock tree starts from. The check with its 1 um tolerance has not yet been seen to stop a placement with a cell further out.

Run T12: first clock tree
-------------------------

T12 built the top's clock tree on T11. The clock-tree stage now takes off the tree every macro pin on the clock port's net (the register files have ``wclk`` and ``rclk``, not ``clk``), and gives each bank's clock pin a ``BUFx12`` of its own fed from the clock root, since the bank's views carry its own insertion delay. Before repair, from ``logs/4_cts.log`` (SS and FF loaded):

.. code-block:: text

   cts before repair: setup and hold over SS, FF
   worst slack max -492.11
   worst slack min -261.57
   1084.44 source latency u_crossbar/bank_snp_valid[0]_reg/CLK ^
   -328.23 target latency u_bank0/clk ^
   328.23 source latency u_bank0/clk ^
   -1128.21 target latency u_crossbar/line_data_q[466]_reg/CLK ^

The top's own registers are clocked 1.08 to 1.13 ns after the clock port, and the banks' pins at 0.33 ns. The worst setup path ends at ``u_bank2/fill_line[125]`` and the worst hold path at ``u_crossbar/fetch_tag[22]_reg/D``, both across a bank edge, so both follow from that difference rather than from logic. Repair then inserted timing buffers, and detailed placement after hold repair could not place one clock buffer (``DPL-0036`` on ``clkbuf_2_1_0_clk_regs``), so no database was written.

Two things are open. An insertion delay of 1.1 ns is several times what a tree of this size should have, and was not yet traced to its cause (the gated branches of the line buffer and scheduler, or the balancing against the macro pins). The banks' pins must then be clocked at the top's insertion less each bank's own (about 0.4 ns at SS from the bank's clock-tree database), not from the root.

Run T13: fill spine registers at mid-height
-------------------------------------------

In T11 every one of the worst paths ran from a fill spine register (``u_crossbar/bank_fill_line``)
into the banks. Bit j of the fill line enters the north banks near their outer edge and the south
banks equally far from theirs, since the south banks are mirrored, so the four pins of one bit lie
up to 315 um apart in height, at both ends of the spine. The placer sees the same wire length for
any height of the register between them, and it had left most of the fill registers near the north
end. Their drivers then reached the south pins over 290 um of unbuffered wire. From the T11 database:

.. code-block:: text

   u_crossbar/bank_fill_line[125]_reg at 245.2,303.8
     u_crossbar/cell_3135/A INVx6_ASAP7_75t_SL at 252.1,299.8
       max_cap2210/A BUFx24_ASAP7_75t_SL at 254.0,299.8
         u_bank3/fill_line[125] hsp_bank at 283.1,7.2 slew 1880
         u_bank2/fill_line[125] hsp_bank at 243.0,7.2 slew 1836
       u_bank1/fill_line[125] hsp_bank at 283.1,321.7 slew 240
       u_bank0/fill_line[125] hsp_bank at 243.0,321.7 slew 204

The bank view sets no transition limit on its inputs, so neither design repair nor the report saw
the slew of 1.9 ns. The placement hook now puts the 512 fill spine registers in the middle of the
spine before global placement, 22 to a row in every other row from 157.9 um, holds them while
global placement runs and releases them to legalization and repair. T13 is otherwise T11's
floorplan on the same bank views, with the scan stitching of commit 6a63e83 (links grouped by
clock net). From ``logs/3_place.log``:

.. code-block:: text

   global_place: 512 fill spine registers in 24 rows from 157.9 um
   worst slack max -146.00
   tns max -2658.39
   worst slack min 23.90
   Design area 110018 um^2 66% utilization.
   cells SL   2795    3.1%

The fill paths now have 97 ps to spare (``u_bank1/fill_line[243]``, +96.6 ps), and TNS went
from -3.66 to -2.66 ns. The worst slack is worse, on another path. The drain compare of the read
tracker (``u_config/drain_cycles`` to ``u_read_tracker/drain_done_q``, 16 levels of RVT cells
within 15 um of each other) ends at -146.0 ps, where timing repair had reached +27.6 ps on the same
path in T11. Here repair stopped at -15.9 ps with the path untouched, so it was within that figure
before legalization, and the 130 ps it lost in legalization were not traced. The other misses are
those of T9, each under 60 ps:

================================================================= ======== =======
Endpoints (T13, ``func``)                                         Worst    Count
================================================================= ======== =======
``u_read_tracker/drain_done_q``                                   -146.0   1
``u_config/read_limit[*]``                                        -55.2    8
``u_crossbar/bank_rel_set[*]``                                    -50.9    3
``u_release_scheduler/g_slot[*].location_q[*]``                   -41.5    3
``u_release_scheduler/eligible_q[*]``                             -37.7    2
``u_crossbar/announce_east_veto[3]``                              -37.1    1
================================================================= ======== =======

=== ====================================================== ========= ========== =================
Run Change                                                 WNS (ps)  TNS (ns)   Fill paths (ps)
=== ====================================================== ========= ========== =================
T11 bank views of 154.3 um                                 -97.95    -3.66      -97.95
T13 fill spine registers at mid-height                     -146.00   -2.66      +96.6
=== ====================================================== ========= ========== =================

The target of -45 ps for the placed top is therefore not met. The drain compare is RTL depth that
repair closed once and left the next time, and the repair of the placement stage is shared with the
bank, so it was not changed here.

Run T14: clock tree on T13
--------------------------

The insertion delay of T12 was traced on T11's placement in probe sessions that build the tree
as the stage does and list the clock arrival of every register and clock gate at SS (placement
parasitics, clock wires on M5, banks left unclocked). The tree builder puts every sink that is not
a register, here the 183 clock gates, on a tree of its own and the registers on a second tree
below it, and then delays the register tree until both end together. Left to its own clustering,
the gates' tree grouped them four at a time over up to 309 um (``CTS-0029``), so its leaves were
long wires with up to 120 ps of slew, and its leaf buffers were reached 0.69 ns after the port.
Below a gate, the 512- and 520-register groups of the fill stages, the line spine, the output
queue and the read tracker take 250 to 340 ps more, since ``ICGx1`` drives a tree of its own of
two or three levels. The slowest gated branch set the insertion of every register, and 52 delay
buffers brought the rest up to it. One gated path of T12's tree, from the probe:

.. code-block:: text

   port net clk fanout 5 span 360x12
   wire40214          BUFx16f_ASAP7_75t_R  arr  214.6  fanout 1 span 113x0
   wire40213          BUFx16f_ASAP7_75t_R  arr  291.7  fanout 2 span 93x22
   clkbuf_0_clk       BUFx12_ASAP7_75t_R   arr  373.4  fanout 2 span 40x19
   ...
   clkbuf_leaf_10_clk BUFx8_ASAP7_75t_R    arr  690.7  fanout 2 span 86x0
   delaybuf_5_clk     BUFx12_ASAP7_75t_R   arr  756.9  fanout 3 span 256x1
   u_crossbar/u_fill_gate.u_icg/CLK        arr  789.2  slew 120.6

The banks' buffers hung on the port net itself, 360 um of wire, and made up 150 ps of the first
hop. The probes, all on T11's placement except C4, at SS in ps:

====  ==============================================  =============  ==============  ==============
ID    tree                                            gate pins      free registers  gated registers
                                                      min/mean/max   min/mean/max    min/mean/max
====  ==============================================  =============  ==============  ==============
P0    T12's settings                                  706/909/1020   919/1034/1134   924/1011/1128
P1    one tree for gates and registers                599/672/771    560/668/782     724/885/1003
P2    gates clustered by 10 within 50 um              530/748/829    750/865/964     744/826/936
P3    P2, tree buffers every 100 um                   542/730/811    702/834/910     759/823/911
P5    P2 with ``BUFx16f`` and ``BUFx24`` in the tree  543/746/823    757/863/978     747/831/941
C1    P3, legalized                                   564/754/837    756/921/1111    779/848/937
C3    P3 with column blockages                        523/763/836    709/868/1000    769/847/959
C3    the same, legalized                             548/786/858    729/886/1029    788/869/982
C4    P3 with a buffer for each slice (T13)           557/783/854    907/949/1015    871/921/980
C4    the same, legalized                             643/880/962    1018/1074/1141  966/1028/1114
====  ==============================================  =============  ==============  ==============

One tree for gates and registers (P1, ``-no_insertion_delay``) puts the gated registers 220 ps
behind the free ones on average, which hold repair would have to make up on every path between
them, so the gates keep their own tree. Clustering the gates by ten within 50 um took 170 ps off,
and a buffer distance of 100 um another 30 ps. Larger buffers gained nothing.

The clock-tree stage now gives the top's gates this clustering and buffer distance from the
level's settings, and three steps run only where hardened blocks are present:

* blockages over the bank columns while the tree is built, since the columns have no rows,
* legalization of the tree buffers within the placement stage's displacement limits (90 um across,
  20 um up and down) before timing is read, so that the bank taps and repair see the tree where it
  stays. T12 stopped in the final legalization on a tree buffer that the default limit of
  27 um could not place (``DPL-0036`` on ``clkbuf_2_1_0_clk_regs``).
* a tap for each bank pin. Its target is the top registers' mean arrival less the bank's insertion
  delay, taken as the midpoint of the view's clock tree paths (301.3 and 380.5 ps at SS, 340.9 ps).
  A ``BUFx12`` at the row site nearest to the pin is fed from the free-running tree net whose
  arrival plus an estimated stage delay comes nearest the target. The stage delay is corrected by
  the arrival measured at each pin, and the tap chosen a second time.

The final legalization uses the same limits. T14 built the tree on T13 and finished the stage. From
``logs/4_cts.log``:

.. code-block:: text

   cts: top registers' mean clock arrival 863.7 ps at SS
   cts: u_bank0/clk clock pin at 551.2 ps (SS) and 307.5 ps (FF early), target 522.8
   cts: u_bank1/clk clock pin at 513.8 ps (SS) and 291.0 ps (FF early), target 522.8
   cts: u_bank2/clk clock pin at 551.0 ps (SS) and 307.3 ps (FF early), target 522.8
   cts: u_bank3/clk clock pin at 517.7 ps (SS) and 294.4 ps (FF early), target 522.8
   cts before repair: setup and hold over SS, FF
   worst slack max -399.35
   tns max -99453.56
   worst slack min -207.48
   tns min -99355.94
   ...
   cts: setup and hold over SS, FF
   worst slack max -207.20
   tns max -8912.03
   worst slack min -64.59
   tns min -277.03
   Design area 111094 um^2 67% utilization.
   cells SL   5453    5.4%

Clock arrivals after repair, read from ``4_cts.odb`` in a probe session (placement parasitics,
in ps):

============================== ===================== ====================
Sinks                          SS, min/mean/max      FF early, min/mean/max
============================== ===================== ====================
free-running registers (4,291) 753/904/988           387/487/542
gated registers (10,512)       776/853/959           411/452/502
clock gate pins (183)          559/762/844           324/410/445
============================== ===================== ====================

The mean over all registers is 868 ps at SS, against 1.03 ns (free-running) in T12. The bank pins
after repair, with each bank's registers taken at the pin plus 340.9 ps:

======== ============ ============ =============================
Bank     pin, SS      pin, FF      registers at SS (top: 868)
======== ============ ============ =============================
u_bank0  550.1        306.8        891
u_bank1  513.4        290.9        854
u_bank2  549.9        306.7        891
u_bank3  517.3        294.3        858
======== ============ ============ =============================

Across the bank edges, paths into the banks meet setup by 0.3 ps (``u_bank1/fill_line[221]``) and
hold by 6.8 ps (``u_bank0/look_slot[4]``). Paths out of the banks meet hold by 7.6 ps and miss setup
by up to 77.3 ps, all of them from ``rd_line`` into the line spine register
(``u_crossbar/line_data_q``).

=== ====================================== ========== ========== =========== ========== =========
Run Tree                                   WNS (ps)   TNS (ns)   Hold (ps)   Insertion  Result
=== ====================================== ========== ========== =========== ========== =========
T12 T12's settings, banks from the root    -492.11    -279.4     -261.57     1.03 ns    DPL-0036
T14 gates clustered, bank taps             -207.20    -8.91      -64.59 (FF) 0.87 ns    finished
=== ====================================== ========== ========== =========== ========== =========

T12's figures are before repair, T14's after it. The stage finishes, but setup and hold are not
near zero. What is left:

* The clock gate enables. Every setup miss over 100 ps ends at a clock gate's ``ENA``. A gate of a
  512- or 520-register group is clocked 250 to 390 ps ahead of the registers, because its own tree
  lies below it, while input delays count from the registers' mean arrival. ``line_ready`` reaches the
  output queue's gates through three SLVT cells and still misses by 214 ps, since the east input
  budget of 445 ps counts from 881 ps and the gate's clock arrives at 493 ps. The
  response queue gates of the west port miss by up to 189 ps on ``response_valid`` from the
  spine. Neither a tree setting nor repair can give these paths the lead back. Splitting the wide
  gates so that each drives one level of buffers, or registering ``line_ready`` and the response
  valids before they reach a gate enable, would.
* The spread of the tree. Registers are clocked from 753 to 988 ps at SS. The slices are joined
  only across the bank columns, which have no rows, and the latency balancing of the tree builder
  does not even out the slices once the buffers near the columns are legalized. Without blockages
  the free-running registers spread over 208 ps before legalization and 355 ps after it (P3 and
  C1), with them over 291 and 300 ps (C3). The hold misses left after repair (-64.6 ps at FF) are
  at west port registers (``u_west_port/data_cqid[7]``, ``data_valid``), clocked up to 120 ps
  after the mean from which their inputs count. Sign-off holds port registers to 30 ps of the
  mean, which this tree does not meet. Feeding each slice from a buffer of its own, so that the
  tree builder built one tree per slice (C4), held the free-running registers within 108 ps before
  legalization, but legalization then added 120 ps to every slice. It was not followed further.
* The line spine register misses setup by 77 ps from the banks' ``rd_line``.
* These figures use placement parasitics and the bank's views from its clock-tree database, so they
  are estimates. The probes use the same flow settings as the stage but are not part of the flow.

Run T15: wide clock gates split
-------------------------------

Every setup miss of T14 over 100 ps ended at a clock gate's enable, and the worst at the gates of
the 512- and 520-register groups, which the tree below them clocks 250 to 390 ps ahead of their
registers. Where hardened blocks are present, the stage now copies every gate with more than 64
registers before the tree is built, with the same ``CLK``, ``ENA`` and ``SE`` nets, once for each
further 64 registers, and gives each copy a band of the group along its longer side. The 15 wide
gates became 131, from ``logs/4_cts.log``:

.. code-block:: text

   cts: u_crossbar/u_fill_gate.u_icg split into 8 gates of about 64 registers
   cts: u_line_out/g_entry\[0\].u_gate.u_icg split into 9 gates of about 57 registers
   ...
   cts: top registers' mean clock arrival 857.2 ps at SS
   cts: u_bank0/clk clock pin at 516.8 ps (SS) and 303.3 ps (FF early), target 516.3
   cts: u_bank1/clk clock pin at 514.4 ps (SS) and 290.6 ps (FF early), target 516.3
   cts: u_bank2/clk clock pin at 508.0 ps (SS) and 285.0 ps (FF early), target 516.3
   cts: u_bank3/clk clock pin at 518.4 ps (SS) and 294.2 ps (FF early), target 516.3
   cts before repair: setup and hold over SS, FF
   worst slack max -764.20
   worst slack min -213.24
   ...
   cts: setup and hold over SS, FF
   worst slack max -186.97
   tns max -17354.52
   worst slack min -8.42
   tns min -31.86
   Design area 111537 um^2 67% utilization.
   cells SL   4958    4.7%

Before repair the enables of the copies were unbuffered, which the first figure shows. Clock
arrivals after repair, in ps:

============================== ===================== ====================
Sinks                          SS, min/mean/max      FF early, min/mean/max
============================== ===================== ====================
free-running registers (4,291) 742/896/980           381/483/538
gated registers (10,512)       794/848/910           424/449/476
clock gate pins (299)          678/732/803           372/398/424
============================== ===================== ====================

The gates now lead their registers by about 115 ps at SS. The mean over all registers is 862 ps,
and the banks' registers, taken at the pin plus 340.9 ps, are within 14 ps of it:

======== ============ ============ =============================
Bank     pin, SS      pin, FF      registers at SS (top: 862)
======== ============ ============ =============================
u_bank0  515.4        302.3        856
u_bank1  514.3        290.6        855
u_bank2  507.3        284.6        848
u_bank3  518.6        294.4        860
======== ============ ============ =============================

Across the bank edges, paths into the banks miss setup by 4.7 ps (``u_bank1/fill_line[243]``) and
meet hold by 7.2 ps. Out of the banks, the data paths miss setup by up to 45.4 ps
(``u_crossbar/line_data_q``) and meet hold by 6.8 ps. The banks' scan outputs miss their functional
budget of 222 ps at the top's ``scan_out`` ports by up to 121.5 ps.

Setup misses after repair at SS, by endpoint group (the 400 worst paths):

================================================================= =========== ===========
Endpoints                                                         T14 (ps)    T15 (ps)
================================================================= =========== ===========
``u_line_out/g_entry[*]`` gates                                   -214.4      -51.1
``u_line_out/u_out_gate``                                         -180.2      met
``u_west_port/g_response[*].g_entry[*]`` gates                    -188.8      -187.0
``u_west_port/g_snoop_entry[*]`` gates                            -7.6        -127.7
``scan_out[*]``                                                   met         -121.5
``u_crossbar/announce_east_veto[*]``                              -84.4       -96.0
``line_valid``, ``sched_ready``                                   met         -95.5
``u_west_port/data_low[*]``, ``data_high[*]``                     -81.1       -13.8
``u_crossbar/line_data_q[*]``                                     -77.3       -45.4
``u_release_scheduler/g_packet[*].stored_q[*]``                   -72.2       met
``u_west_port/response_count_q[*]``                               -28.4       -77.6
endpoints missing                                                 215         228
================================================================= =========== ===========

=== ====================================== ========== ========== =========== ============
Run Tree                                   WNS (ps)   TNS (ns)   Hold (ps)   Mean arrival
=== ====================================== ========== ========== =========== ============
T12 T12's settings, banks from the root    -492.11    -279.4     -261.57     1.03 ns
T14 gates clustered, bank taps             -207.20    -8.91      -64.59      0.87 ns
T15 T14 with the wide gates split          -186.97    -17.35     -8.42       0.86 ns
=== ====================================== ========== ========== =========== ============

T12's figures are before repair, T14's and T15's after it, all at SS for setup and over SS and FF
for hold. T15 is the top's clock tree from now on. Hold is within 10 ps. Setup is not near zero:

* The response queue gates of the west port (16 registers each, so not split) miss by 187 ps on
  ``response_valid`` from the spine, which crosses the west bank column and passes seven levels of
  logic, and the snoop entry gates by 128 ps. Their enables need the logic moved ahead of a
  register, or the valids registered in the west strip, which is RTL work.
* The east outputs ``line_valid`` and ``sched_ready`` and the banks' scan outputs miss their port
  budgets by 92 to 122 ps. They did not fail in T14. Hold repair, which closed hold to -8 ps here
  where it left -65 ps in T14, is the likely cause, but the paths were not compared.
* TNS doubled, to -17.4 ns, while hold went from -64.6 to -8.4 ps.
* The tree's spread of 240 ps at SS and the port registers outside the 30 ps that sign-off allows
  are as in T14. The drain compare that set T13's worst slack meets setup after this stage's
  repair (+8.3 ps). These figures use placement parasitics and the bank's
  views from its clock-tree database, so they are estimates.

Run T16: port reference and gate delays
---------------------------------------

The output misses of T15 (``line_valid``, ``sched_ready`` and the banks' scan outputs) were not
made by hold repair. The SDC counts every port delay from the register nearest the mean clock
arrival (``at_mean_arrival``), and the clock-tree stage read it while the clock was still timed as
ideal. It then took ``u_crossbar/announce_east_veto[1]_reg``, whose clock arrives 100 ps ahead of
the mean at SS and 79 ps at FF, where a register within 1 ps of the mean at both corners exists.
Read a second time in the same session, the SDC takes that register. A probe on T15's database
that sets the clock propagated and times it before reading the SDC:

.. code-block:: text

   probe: mean SS 807.3 FF 491.6
   probe: chosen clk,u_crossbar/bank_look_valid[0]_reg/CLK
   line_valid (output)                  1276.04 1264.60   11.44 (MET)
   sched_ready (output)                 1276.04 1260.64   15.40 (MET)
   scan_out[11] (output)                1499.04 1513.54  -14.50 (VIOLATED)
   d2h_rsp_valid (output)               1366.04 1297.46   68.58 (MET)

Every output gained 107 ps and every input lost as much. The inputs that now miss, such as
``line_ready`` into the output queue's gates (-158 ps) and ``sched_data`` into the packet queue
(-64 ps), were repaired in T15 against a budget 107 ps too loose. The stage now sets the clock
propagated and times it before the SDC is read, where hardened blocks are present.

The west port's response and snoop gates were clocked at 600 to 800 ps, on the gates' own
tree, and their enables came from ``u_crossbar/response_valid`` and ``u_west_port/snoop_in_q``,
clocked at 975 to 980 ps near the end of the register tree. The response path has six levels of
logic (the rotating priority, the link credit and the queue's bypass) and 134 ps of wire across
the west bank column. T16 gives each gate that was not split and whose enable misses before
repair a chain of ``BUFx2`` on its clock pin, worth the miss and the setup margin, at most the
setup slack of the paths from its registers less that margin. Before repair the response enables
missed by 230 to 350 ps, more than the 187 ps left after repair in T15, so the chains reached 400
ps (16 buffers). From ``logs/4_cts.log``:

.. code-block:: text

   cts: port delays count from {clk,u_release_scheduler/u_retry_arbiter.above_q[57]_reg/CLK}
   cts: u_west_port/g_response\[3\].g_entry\[3\].u_gate.u_icg enable slack -349.9 ps, 460.7 ps from its registers
   cts: round 1 of gate delays, 173 buffers
   cts: u_west_port/g_response\[3\].g_entry\[3\].u_gate.u_icg clock 685.5 -> 1086.2 ps by 16 buffers, enable slack 3.7 ps
   ...
   [INFO RSZ-0046] Found 2478 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 60 hold buffers.
   cts: setup and hold over SS, FF
   worst slack max -177.13
   tns max -16950.02
   worst slack min -86.39
   tns min -25318.79

The response gates met setup within 3 ps, but hold repair, which inserted 8,617 buffers in T15,
started from -245 ps at the delayed registers' data pins, inserted 60 buffers and stopped, so hold
ended at -86 ps with 25 ns of TNS over the whole design. Why it stopped was not traced. The snoop
gates got no chain, since the paths from their registers had too little setup slack before
repair. T16 is not kept.

Run T17: gate delays held to the hold slack of the data pins
------------------------------------------------------------

T17 keeps the port reference of T16 and limits each chain also by the hold slack at the data
pins of the gate's registers, less the hold margin, counted with the chain's delay at FF. It ran
the clock-tree stage on T13's placement (the placement of T15) with ``make cts-akola_hsp``. From
``logs/4_cts.log``:

.. code-block:: text

   cts: u_west_port/g_response\[3\].g_entry\[3\].u_gate.u_icg enable slack -349.9 ps, 460.7 ps from its registers, hold 82.3 ps at their data pins
   cts: u_west_port/g_snoop_entry\[0\].u_gate.u_icg enable slack -367.0 ps, -14.7 ps from its registers, hold 108.3 ps at their data pins
   cts: round 1 of gate delays, 104 buffers
   cts: u_west_port/g_response\[3\].g_entry\[3\].u_gate.u_icg clock 685.5 -> 842.7 ps (SS) by 6 buffers, enable slack -208.6 ps
   ...
   [INFO RSZ-0032] Inserted 9251 hold buffers.
   cts: setup and hold over SS, FF
   worst slack max -175.12
   tns max -16017.41
   worst slack min -16.67
   tns min -29.96
   Design area 111533 um^2 67% utilization.
   cells SL   5186    4.9%

The 16 response gates got 3 to 10 buffers (80 to 250 ps at SS), and hold repair worked as in
T15. The snoop gates got none, because before repair the paths from their registers missed
setup themselves (by 15 to 34 ps).

The figures below are read from each database in one probe session that times the clock as
propagated before the SDC is read, so T15 is shown against the same reference as T16 and T17
(placement parasitics, SS for setup, SS and FF for hold):

================================================================= =========== =========== ===========
Endpoints (400 worst at SS)                                       T15 (ps)    T16 (ps)    T17 (ps)
================================================================= =========== =========== ===========
``u_west_port/g_response[*].g_entry[*]`` gates                    -187.0      -3.0        -90.2
``u_west_port/g_snoop_entry[*]`` gates                            -127.7      -125.9      -118.9
``u_west_port/response_count_q[*]``                               -77.6       -6.8        -13.1
``line_valid``, ``sched_ready``                                   +11.4       +15.4       +15.5
``scan_out[*]``                                                   -14.5       -21.9       -22.1
``u_line_out/g_entry[*]`` gates (``line_ready``)                  -158.1      -170.9      -169.0
``u_line_out/u_out_gate``                                         -108.1      -168.4      -163.0
``u_crossbar/announce_east_veto[*]``                              -96.0       -90.1       -89.3
``u_west_port/data_low[*]``, ``data_high[*]``                     -54.6       -84.3       -83.9
``u_crossbar/line_data_q[*]``                                     -45.4       -87.5       -56.9
hold, worst endpoint (SS and FF)                                  -5.8        -86.4       -16.4
================================================================= =========== =========== ===========

=== ============================================ ========== ========== =========== ===============
Run Change                                       WNS (ps)   TNS (ns)   Hold (ps)   Response gates
=== ============================================ ========== ========== =========== ===============
T15 wide gates split                             -186.97    -17.35     -8.42       -187.0
T16 port reference timed, gate delays            -177.13    -16.95     -86.39      -3.0
T17 T16 with the gate delays held to hold slack  -175.12    -16.02     -16.67      -90.2
=== ============================================ ========== ========== =========== ===============

WNS, TNS and hold are the stage's own figures after repair. T17 is the top's clock tree from
now on. What it leaves:

* The worst paths are now the inputs that T15 had measured against a budget 107 ps too loose:
  ``line_ready`` into the output queue's gates (-169 ps), the output register's gates (-163 ps),
  and the west data inputs into ``data_low`` and ``data_high`` (-84 ps). They need the same
  treatment as the response enables, or ``line_ready`` registered before it reaches a gate.
* The response gates miss by up to 90 ps and the snoop gates by 119 ps. The chains stop at the
  hold slack of the data pins (82 to 186 ps at FF), so delaying the gates further needs hold
  buffers on nets that the queue's bypass shares. The next step is in the RTL of
  ``hsp_west_port``: an entry can be written whenever a response arrives for its bank at the
  write pointer, whether or not it bypasses an empty queue, because an entry that is written
  without moving the pointer is never read. That takes the rotating priority, the link credit
  and the bypass out of the enable (OR4, OR5, INV, AOI21, NAND2 and OA21 with two buffers, 285 ps
  of the 613 ps path in T15), and the same holds for the snoop entries, whose enable passes the
  address hash and the bank credit. It keeps the ports' behaviour but needs a new synthesis and
  placement and another pass of the bench, coverage and mutants, which were not run here.
* Hold repair ended at -16.7 ps (T15: -8.4 ps) on ``u_west_port/data_high``, an input port
  register, with 9,251 buffers against 8,617.
* The bank taps moved with the tree: ``u_bank2/clk`` is 28 ps later than its target at SS.
* T16 and T17 ran on a copy of T13's build. The copy's floorplan and placement stamps were
  written again with the current file list, which adds the route gate file that neither stage
  reads, so that make ran the clock-tree stage only. The comments of the clock-tree script
  changed after T17 started, and its commands did not.
* All figures use placement parasitics and the bank's views from its clock-tree database, so they
  are estimates. Sign-off picks its own reference register, from extracted parasitics.
