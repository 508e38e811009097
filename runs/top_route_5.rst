Top route 5
===========

This pass rebuilt the top from synthesis on the views of `Lane route 4
<lane_route_4.rst>`__, whose lane is 1,544 um wide. The die is 6,376.00 x
1,553.58 um (4.10:1, 9,905,626 um2), with the lanes at x = 40, 1,624, 3,208
and 4,792 um and the strip 321.30 um tall above them. The floorplan and grid
scripts took the new width without change, because the lane step of 1,584 um
is 33 times the 48 um strap pitch.

.. image:: aw_top_route_5.png
   :width: 600
   :alt: Routed top level, the four lanes in a row below the strip of memories and logic

First run
---------

The first run left the clk pin at the centre of the north edge, over the
coefficient memory, as before. It routed clean and met setup and hold, but
every register of the top and the lanes came out about 0.5 ns later than the
tree stage had estimated, and the latest at 5.174 ns against the limit of
5.1 ns:

=========================  =====================  =====================
Arrival at slow (max)      Tree stage estimate    Extracted
=========================  =====================  =====================
Lane clk pins              2.672 ns               3.113 ns
Top flops                  4.618 ns               5.174 ns
Lanes' latest registers    4.705 ns               5.146 ns
=========================  =====================  =====================

A trace of the tree found the whole difference at its first stage. The clk
port net reads 0.05 pF on placement wires and 0.31 pF extracted, and its
routed wire is 1,868 um long, against 256 um in top route 4. The pin stands
over the memory and the root buffer below it, and TopMetal1 over the memory
is broken by the grid's via stacks from the memory's Metal4 supply pins to
TopMetal2, so the router took the net round the memory on Metal4 and Metal5:

.. code-block:: text

   clock_root/A input arr 0.078466 slew 0.107742     (tree stage)
   clock_root/A input arr 0.462528 slew 0.620222     (extracted)

The floorplan now stands clk and rst_n 20 um east of the coefficient memory,
with the test pins east of them, and the floorplan check fails a clk pin over
any memory. On the first run's database the check gives:

.. code-block:: text

   check_floorplan: MISS pins/clock: clk on the north edge at x 3188.9 um, die centre 3188.0 um, plan within 10% of the width, over ['u_coef_mem.u_macro']

Second run
----------

The top was rebuilt from its floorplan. The root buffer stands at (3,601.58,
1,542.74) um, beside the pin. The flow's summaries:

.. code-block:: text

   clock tree: 786 buffers, 19891 um2
   hold buffers: 539, 8802 um2, 4.12% of the cell area of 213428 um2
   global route: usage 11.05%, overflow 0 (horizontal 0, vertical 0)
   setup at slow, test ports held: WNS 0.643 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.163 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.036 ns, TNS 0.000 ns
   own cells: 14549, 223396 um2 without fill; memories 249079 um2
   utilization outside the lanes: 21.0% of 2246615 um2
   router violations: 0
   antenna violations: 0 nets

Clock arrivals at the slow corner, midpoint, on the extracted wires:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.315  4.471  4.596
Top port registers (200)        4.315  4.390  4.539
Memory clock pins (3)           4.057  4.094  4.119
Lane clock pins (4)             2.494  2.559  2.616
Lanes' registers, by the views  3.685  4.171  4.650
==============================  =====  =====  =====

The lane pins now come in 0.11 ns before the tree stage's aim of 2.667 ns,
where the first run's came 0.42 ns after it.

A whole sign-off run on this database passed every check that it reached
before it was stopped (lock, structure, crossings, antenna, equivalence,
placement, parasitics, slack, corners, grid, exceptions, bench, SDC, power,
routing, coverage, macros, gate simulation, RTL, IR drop) but for the
electrical check, which found two memory pins over their limits at slow in
both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_mem.u_macro/A_ADDR[1] 0.6086 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mark_mem.u_macro/A_DOUT[23] 66.35 fF (at most 64)

Each is a two-pin net along the crowded band under the memories: the address
pin is driven by a ``sg13g2_buf_2`` at the memory's west corner, and the
output drives its read-data register 550 um away. The flow's own electrical
report on its scaled extraction lists the same two pins, so it predicts the
sign-off check.

Third run
---------

The route stage's repair at global route now takes slew and capacitance
margins of 55% and 35% (40% and 10% before). The top was routed again from
its tree:

.. code-block:: text

   setup at slow, test ports held: WNS 0.589 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.160 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.036 ns, TNS 0.000 ns
   own cells: 14663, 225220 um2 without fill; memories 249079 um2
   utilization outside the lanes: 21.1% of 2246615 um2
   router violations: 0
   antenna violations: 0 nets

Clock arrivals at the slow corner, midpoint, on the extracted wires:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.300  4.476  4.595
Top port registers (200)        4.300  4.389  4.540
Memory clock pins (3)           4.058  4.087  4.134
Lane clock pins (4)             2.506  2.557  2.609
Lanes' registers, by the views  3.696  4.169  4.643
==============================  =====  =====  =====

The address pin is now within its limit, but the flow's report finds the
mark memory's next output over its load limit:

.. code-block:: text

   u_mark_mem.u_macro/A_DOUT[24]           0.06    0.07   -0.01 (VIOLATED)

The global-route estimate of these nets is far below the extraction, so a
margin on the estimate does not reach them. A fix needs a buffer at the
memory's output or the register placed beside the memory, either by a new
placement or by an ECO, whose patch path fails on this kit's memory pins
(see `Lane route 4 <lane_route_4.rst>`__). The miss is listed in
``signoff/pending``. The floorplan check passes every item but the top's
utilization (21.1% against the plan's 30%, also listed), and the feed points
of the top's IR analysis (``scripts/power_sources.py --check``) match the
routed grid.
