Top placement and RTL timing
============================

Runs T1 to T3 placed ``akola_hsp`` on a placeholder bank abstract of the planned 147 um square, and T4 on the bank's own views (abstract 150.9 x 151.0 um, Liberty written from its clock-tree database, one corner a session). Timing is at SS with the functional constraints, ideal clocks and placement parasitics.

=== ========================================== ========= ========== =====================
Run Change                                     WNS (ps)  TNS (ns)   Note
=== ========================================== ========= ========== =====================
T1  first placement, scan_en with 355 ps        -420      -2,533     placeholder bank
T2  scan_en budget 0 ps where the flow frees it -394      -446       placeholder bank
T3  top chains on scan bits 19 to 16            -362      -511       placeholder bank
T4  bank views, u_config in the west strip      -344      -455       65% utilization
=== ========================================== ========= ========== =====================

In T3 the worst path was a CONFIG write crossing the die, ``u_release_scheduler/write_q`` to ``u_config/read_limit`` (-362 ps). T4's worst paths, with scan_en held low:

================================================================== ====== ==============================================
Path                                                               Slack  Cause
================================================================== ====== ==============================================
``u_bank2`` scan_out to top ``scan_out``                           -343   bank view gives 422 ps clock to output against a 355 ps budget
``u_release_scheduler/veto_q`` to ``grant_set``                    -254   veto fan-out to 128 slots, pick, 128:1 select
``u_west_port/data_cqid`` to ``u_crossbar/announce_east_bank``     -252   CQID-to-bank lookup and the wire to the spine
``u_crossbar/response_valid`` to ``u_west_port/response_count_q``  -235   response queue count
``reset_second_q`` to ``u_release_scheduler/retry_pending_q``      -212   reset fan-out across the die
``u_west_port/data_cqid`` to ``u_read_tracker/outstanding_count_q`` -199  outstanding count
``reset_first_q`` to ``sched_ready``                               -159   east outputs gated by a register at the west edge
================================================================== ====== ==============================================

The scan output budget in ``func`` was set to a quarter of the period (222 ps), as shift mode gives its ports, since the chip's test logic reads the scan ports only in shift. The rest are RTL depth, fixed in the RTL after T4: the CONFIG write passes a spine register and takes effect in the second cycle after the packet, the grant uses a registered mask of eligible slots and a one-hot pick, the schedule queue holds hashed entries, the retry path keeps each slot's bank, the counters choose between precomputed sums and the CQID is picked a cycle ahead. Unplaced, with the bank as a black box, the top's worst slack went from -378 to -231 ps (TNS from -82.7 to -1.1 ns), and the outstanding count, the drain counter and the grant were still short. Run T5 placed that RTL with the bank's views from its clock-tree database (B10): WNS -259.6 ps and TNS -91.1 ns at SS, 66% utilization, from ``logs/3_place.log``:

.. code-block:: text

   worst slack max -259.63
   tns max -91109.27
   worst slack min 23.14
   Design area 104873 um^2 66% utilization.

TNS fell by a factor of five. The worst paths now run from each bank's ``scan_out`` to the top's ``scan_out`` ports on the south edge (-260 to -221 ps: the bank's view gives about 420 ps from its clock, and the wire to the pin adds the rest against the 222 ps budget), and from the east copy of the first reset register to the scheduler's configuration registers (-210 ps). Neither is yet fixed. A per-endpoint report of T5 was not written, so the other groups behind these are not listed here.

The top's own logic was 38,251 cells at synthesis in T4 and is 44,039 in T5, above its ceiling of 30,000, and the east strip is 27% full, against the plan's 15%.
