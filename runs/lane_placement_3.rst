Lane placement 3
================

This placement ran the lane flow of commit 2a57a71 on the RTL of commit
2a7fae5, in which the long additions of the column evaluators and the row
reduction are split over two cycles in carry-save form. It is the placement
that the lane's clock tree, routing and GDS were built from.

The flow's summary:

.. code-block:: text

   setup WNS at slow, placement parasitics: 0.035 ns
   setup TNS at slow, placement parasitics: 0.000 ns, 0 endpoints failing
   hold WNS at fast, ideal clock, placement parasitics: -0.178 ns
   setup WNS at slow, global-route parasitics: -1.157 ns
   utilization: 53.6% of 1875857 um2
   global route: usage 30.22%, overflow 0 (horizontal 0, vertical 0)

Cause and fix
-------------

Lane placement 2 failed between registers in the wide additions, by up to
0.65 ns in ``aw_fwd_axis``. The timing pass of the RTL cut each of them into
two carry-save halves with a register between. The testbench still measures
847 cycles of latency on every lane. The flops grew
from 4,691 to 4,913, so the outline derived at 52% grew by 7 rows to
1,400.00 x 1,357.02 um.

Eight endpoints still failed after global placement, and the flow's setup
repair closed them:

.. code-block:: text

   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   worst slack max 0.04

The negative figure with global-route parasitics comes from the select
fan-out of the row stepper. It is not repaired here, because the clock tree
and the repair after global route close it (+0.175 ns in `Lane route
<lane_route.rst>`__).

===========================================  ================  ================
Figure                                       Placement 2       Placement 3
===========================================  ================  ================
Die                                          1,400 x 1,330.56  1,400 x 1,357.02
Utilization at the start                     51.9%             51.9%
Setup WNS at placement                       -0.649 ns         +0.035 ns
Setup TNS at placement                       -24.05 ns         0 ns
Setup WNS with global-route parasitics       -2.130 ns         -1.157 ns
Global-route overflow                        0                 0
Utilization after placement                  54.2%             53.6%
===========================================  ================  ================

Not checked
-----------

Timing here uses ideal clocks and estimated parasitics. The hold figure of
-0.178 ns is before any clock tree and is not repaired at this stage. The two
scan chains hold 2,456 and 2,457 flops.
