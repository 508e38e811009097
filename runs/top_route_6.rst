Top route 6
===========

Top route 5 left one memory output over its load limit in sign-off: the mark
memory's ``A_DOUT[24]`` drove 70.98 fF against 64 fF at the slow corner, on a
two-pin net along the band under the memories to its read-data register. A
capacitance margin of 35% in the repair at global route did not reach it,
because the global-route estimate of these nets lies far below the extraction.
This run repairs the load at placement instead, with a margin of 40%
(``repair_design -cap_margin 40`` after ``buffer_ports`` in
``flow/aw_top/place.tcl``), and rebuilds the top from its placement on the
views of `Lane route 4 <lane_route_4.rst>`__. The run was made in a separate
checkout and build folder and then copied into ``build/aw_top``, where every
stage reads as unchanged.

.. image:: aw_top_route_6.png
   :width: 600
   :alt: Routed top level, the four lanes in a row below the strip of memories and logic

The flow's summaries:

.. code-block:: text

   clock tree: 785 buffers, 19882 um2
   hold buffers: 539, 8802 um2, 4.12% of the cell area of 213753 um2
   global route: usage 11.07%, overflow 0 (horizontal 0, vertical 0)
   setup at slow, test ports held: WNS 0.581 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.166 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.036 ns, TNS 0.000 ns
   own cells: 14655, 225016 um2 without fill; memories 249079 um2
   utilization outside the lanes: 21.1% of 2246615 um2
   router violations: 0
   antenna violations: 0 nets

The flow's electrical report on its scaled extraction, which listed both of
top route 5's sign-off misses, now lists no memory pin. Its only entries are
two nets over the flow's own slew bound of 1.0 ns (1.05 ns), which sign-off
does not apply.

Clock arrivals at the slow corner, midpoint, on the extracted wires:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.316  4.454  4.570
Top port registers (200)        4.316  4.371  4.494
Memory clock pins (3)           4.016  4.050  4.103
Lane clock pins (4)             2.471  2.548  2.581
Lanes' registers, by the views  3.662  4.160  4.614
==============================  =====  =====  =====
