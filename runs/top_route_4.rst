Top route 4
===========

This run rebuilt the top on the views of `Lane route 3 <lane_route_3.rst>`__,
with the flow of `Top route 3 <top_route_3.rst>`__. Synthesis, the floorplan
and the grid came out as before, so placement was kept and the run started
from the clock tree, which reads the lane's latency from its new views.

.. image:: aw_top_route_4.png
   :width: 600
   :alt: Routed top level, the four lanes in a row below the strip of memories and logic

The flow's summaries after the clock tree, after global route and at the end:

.. code-block:: text

   Lane insertion from its slow view: 1.507 to 2.578 ns
   Lane clock pins aimed at 2.122 ns, so that the lanes' latest registers are clocked at 4.70 ns
   clock tree: 790 buffers, 20376 um2
   hold buffers: 604, 9863 um2, 4.63% of the cell area of 213150 um2

   global route: usage 11.58%, overflow 0 (horizontal 0, vertical 0)

   setup at slow, test ports held: WNS 0.394 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.031 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.035 ns, TNS 0.000 ns
   own cells: 14436, 221723 um2 without fill; memories 249079 um2
   utilization outside the lanes: 22.5% of 2090829 um2
   router violations: 0
   antenna violations: 0 nets

Clock insertion at the slow corner, midpoint arrivals:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.316  4.539  4.659
Top port registers (200)        4.368  4.453  4.630
Memory clock pins (3)           4.103  4.156  4.219
Lane clock pins (4)             2.011  2.065  2.124
Lanes' registers, by the views  3.518  4.108  4.702
==============================  =====  =====  =====

Setup with the test ports free (-1.889 ns) runs from scan_en and test_mode,
which sign-off holds by case analysis in both modes.
