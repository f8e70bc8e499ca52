Bank global routing: congestion
===============================

The bank was placed and its clock tree built, but global routing did not converge, so it has no detailed route yet.

Cause
-----

The fakeram macros obstruct M1 to M4, and M5 is vertical, so no horizontal layer crosses an SRAM. With the four data SRAMs in a row across the middle of the core, the logic was cut in two, and the overflow sat over the SRAMs and east of the row (run B7, M3 at 109% of its tracks). With the row moved to the south edge and its channels widened from 10.8 to 16.2 um, overflow halved but stayed high (B9):

.. code-block:: text

   Total          1873675       ...        128,335  (M2 71%, M3 82%, M4 58%, M5 53%)

The congestion map then showed two more causes. The tag SRAM in the north-east corner left a 15.6 um gap to the data row, through which 1,796 nets from the east pins had to pass on about 630 tracks. Global placement also filled the data channels with unrelated logic, so 1,300 to 2,000 nets crossed each channel mouth of about 650 tracks.

Fix
---

The tag SRAM moved to the south-east corner, flush with the east core edge, with its own 15.44 um channel. The data channels became 15.48 um wide under soft placement blockages, the crossbar pins were spread north of the tag SRAM with the line buses first, and placement became routability-driven.

=================================================== ===============
Global route probe                                  Total overflow
=================================================== ===============
placed, SRAM row on the south edge (B9)             128,335
placed, tag SRAM moved, pins spread                 86,729
placed, plus soft blockages on the channels         20,788
placed, plus routability-driven placement           18,367
after the clock tree, tag moved and blockages       28,149
placed, same, 20 iterations                         67,426
=================================================== ===============

After the clock tree (B10) the bank meets setup at +7.96 ps and hold at +1.52 ps over SS and FF, with about 3,300 hold buffers, from ``logs/4_cts.log``:

.. code-block:: text

   worst slack max 7.96
   tns max 0.00
   worst slack min 1.52
   tns min 0.00

Open
----

More iterations make the overflow worse, so the route was stopped. What remains sits above the tag SRAM and east of data SRAM 3, where the tag channel, the crossbar control pins, the southern line pins and the second data channel's nets meet. The next run must relieve that corner: the tag SRAM elsewhere along the crossbar edge, crossbar pins on a second layer, or a larger core than the 54% starting utilization gives. Detailed route, antenna check, GDS and routed views were not reached. The views for the top were written from the clock-tree database and are estimates.
