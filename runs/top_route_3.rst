Top route 3
===========

This run rebuilt the top from synthesis to GDS with the flow and RTL of
commit 574f13b, on the lane's views after its ECO (`Lane post-route ECO
<lane_eco.rst>`__). The RTL opens three of the top's clock gates in reset.
Against `Top route 2 <top_route_2.rst>`__, the tree stage splits clock roots
wider than 8 sinks, and routing repairs slew with a margin of 40%.

.. image:: aw_top_route_3.png
   :width: 600
   :alt: Routed top level, the four lanes in a row below the strip of memories and logic

The flow's summaries after the clock tree, after global route and at the end:

.. code-block:: text

   clock tree: 776 buffers, 20249 um2
   hold buffers: 605, 9879 um2, 4.64% of the cell area of 212809 um2
   Split clknet_0_clock_tap_flops_0_out: 16 sinks into 2 groups of at most 8

   global route: usage 11.58%, overflow 0 (horizontal 0, vertical 0)

   setup at slow, test ports held: WNS 0.175 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.116 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.067 ns, TNS 0.000 ns
   parasitics: extracted with IHP_rcx_patterns.rules, capacitance x1.12 at slow and x0.88 at fast
   own cells: 14420, 221564 um2 without fill; memories 249079 um2
   utilization outside the lanes: 22.5% of 2090829 um2
   router violations: 0
   antenna violations: 0 nets

Clock insertion at the slow corner, midpoint arrivals:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.334  4.536  4.696
Top port registers (200)        4.357  4.461  4.619
Memory clock pins (3)           4.117  4.131  4.152
Lane clock pins (4)             1.682  1.726  1.766
Lanes' registers, by the views  3.745  4.211  4.674
==============================  =====  =====  =====
