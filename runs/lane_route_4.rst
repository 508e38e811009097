Lane route 4
============

This pass rebuilt the lane from its floorplan on a new outline and a new
arrangement of its banks, derived in the plan's Floorplan section. The lane is
1,544.00 x 1,232.28 um (1,902,640 um2, 324 rows), and the two banks of row 0
stand along the south edge (MX, pins up) and the two of row 1 along the north
edge (R0, pins down), so that every net and clock leaf stays inside one logic
region. The RTL and the constraints are unchanged.

.. image:: aw_lane_route_4.png
   :width: 500

The picture shows the routed lane of the first run below, with the banks in
the corners and the feedthrough corridor across the middle (Metal5 in
purple). The placed lane is in ``aw_lane_place_4.png``.

Floorplan
---------

The floorplan stage prints:

.. code-block:: text

   Outline: cells 589509 um2, banks 385067 um2, 324 rows from the area, 142 at least
   Outline: die 1544.00 x 1232.28 um, utilization 51.9%
   Bank 0 0: MX at (4.80, 3.78) to (707.63, 140.75)
   Bank 0 1: MX at (835.68, 3.78) to (1538.51, 140.75)
   Bank 1 0: R0 at (4.80, 1088.64) to (707.63, 1225.61)
   Bank 1 1: R0 at (835.68, 1088.64) to (1538.51, 1225.61)
   North gap: cells from x 712.43 to 830.88 um
   Corridor: west and east pins from y 561.54 to 670.74 um
   North pins: 79 from x 734.40 to 809.28 um

The floorplan check (``scripts/check_floorplan.py lane``) passes every item
on the placed lane, including the new items for the banks' edges and the
north gap.

Judged at placement and global route
------------------------------------

``flow/aw_lane/judge.tcl`` reads a tree database, times it on placement wires,
routes it globally with the route stage's layer adjustments and times it
again. It reports the worst register-to-register path at slow with the clock
skew against it, the clk port net's capacitance and the worst clock pin slew
at slow. It ran on lane route 3's tree (the bank column) and on this pass's
tree, each before the route stage's own repair:

=====================================  ===========================  ===========================
Figure                                 Lane route 3 (bank column)   Lane route 4 (banks on edges)
=====================================  ===========================  ===========================
Register setup, placement wires        +0.007 ns                    +0.290 ns
Register setup, global routes          -1.880 ns                    -0.551 ns
Worst path's skew, placement wires     0.019 ns                     0.095 ns
Worst path's skew, global routes       0.170 ns                     0.125 ns
clk net, placement wires               0.15 pF                      0.13 pF
clk net, global routes                 0.30 pF                      0.15 pF
Worst clock pin slew at slow, placed   0.163 ns                     0.117 ns
Worst clock pin slew at slow, routed   0.213 ns                     0.094 ns
Global route overflow                  0                            0
=====================================  ===========================  ===========================

The clk net no longer doubles on global routes, and the gap between
placement and global-route setup shrinks from 1.89 ns to 0.84 ns. The
placement stage itself reports +0.034 ns of setup on placement wires and
-0.644 ns on global routes with ideal clocks, at 53.7% utilization and no
overflow.

Each bank now hangs on a branch of its own, because the two banks of a row
stand 831 um apart:

.. code-block:: text

   Bank clock branch 0_0: 2 pins on delaynet_85_clk (0.893 ns), 6 buffers, 718 um, estimated 1.613 ns against 1.621 ns
   Bank clock branch 0_1: 2 pins on clknet_3_7_0_clk (1.177 ns), 4 buffers, 659 um, estimated 1.657 ns against 1.621 ns
   Bank clock branch 1_0: 2 pins on delaynet_59_clk (1.455 ns), 2 buffers, 187 um, estimated 1.695 ns against 1.621 ns
   Bank clock branch 1_1: 2 pins on delaynet_21_clk (1.218 ns), 3 buffers, 470 um, estimated 1.578 ns against 1.621 ns

The tree stage ends at +0.290 ns of setup at slow and +0.079 ns of hold at
fast, with 194 hold buffers (0.44% of the cell area).

First run
---------

With the global routes no longer reading the clock round a column, hold is
repaired at global route with a margin of 0.1 ns (0.05 ns in lane route 3).
The route stage reports, after its repairs:

.. code-block:: text

   global route: usage 30.28%, overflow 0 (horizontal 0, vertical 0)
   setup WNS at slow, global-route parasitics: -0.065 ns
   hold WNS at fast, global-route parasitics: 0.072 ns

Detailed routing ended with 0 violations, and two rounds of antenna repair
after it left 0 antenna violations. The stage took 55 minutes at 7 threads.
On the flow's extraction, with sign-off's scaling (capacitance x1.12 at slow
and x0.88 at fast), the routed lane reads:

=============================  ==================  ==================
Figure                         Lane route 3        Lane route 4, first
=============================  ==================  ==================
Setup WNS at slow              -0.017 ns           +0.208 ns
Hold WNS at slow               -0.086 ns           +0.201 ns
Hold WNS at fast               -0.091 ns           +0.047 ns
Hold buffers                   1.80% of cell area  1.33% (598 cells)
Utilization after routing      60.1%               59.5%
Router and antenna violations  0 and 0             0 and 0
Fanout misses                  0                   2
=============================  ==================  ==================

Two nets broke the fanout limit of 8, because antenna diodes count as loads.
``place14317/X`` drives five buffers, two flops and six diodes (13 loads),
and ``place16595/X`` drives eight cells and one diode:

.. code-block:: text

   Pin                                   Limit Fanout  Slack
   place14317/X                              8     13     -5 (VIOLATED)
   place16595/X                              8      9        (VIOLATED)

The route stage now repairs the design again after the antenna repair at
global route, routes the change incrementally and repairs antennas once more,
all before detailed routing. The lane was routed again from its tree with
that change (see Second run).

Second run, stopped
-------------------

The lane was routed again with a fanout repair after the antenna repair at
global route. The first run's trial sign-off (below) then showed that
sign-off counts antenna diodes as capacitance and not as fanout, so the two
misses were the flow's own. The second run was stopped before detailed
routing, the route stage went back to the first run's script, and the first
run's databases stand as lane route 4. The ECO stage now counts a driver's
fanout without its diodes, as sign-off does.

ECO stage
---------

The ECO stage (``make lane-eco``) now runs by default. It extracts the routed
lane, scales the capacitance as sign-off does and passes the lane through
unchanged when no slack, slew, load or fanout is missed. On lane route 4 it
prints:

.. code-block:: text

   no ECO needed: 7_eco is 6_final unchanged
   setup WNS 0.208 ns at slow, 2.272 ns at fast; hold WNS 0.201 ns at slow, 0.047 ns at fast
   slew, capacitance, fanout misses: 0 0 0

Its patch path was therefore not exercised on this lane. In lane route 3 that
path stopped with DRT-1010 (a non-orthogonal wire) at the start of the
incremental detailed route, on the router's own wires at the banks' Metal2
pins in the column, and at an east port. A scan of lane route 4's routed
database with odb's wire decoder found no segment whose two ends differ in
both x and y. An incremental detailed route of the unchanged routed lane
(global route started and ended incrementally, then ``detailed_route``, 3
threads) passed the point where lane route 3 stopped and reached 60% of its
first pass without DRT-1010, where its 15-minute time limit ended it.

A forced patch then ran on a copy of the routed lane, with the stage's hold
target raised to 0.12 ns so that it had work: it put 409 delay cells on the
shortest hold paths and routed the touched nets incrementally. The detailed
route stopped again with DRT-1010, on the router's wires at the south banks'
pin edge (y = 140.62 um):

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(601.255, 140.62) end=(601.44, 141.12), layer Metal2 on net net175
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(847.2, 140.62) end=(847.68, 154.14), layer Metal2 on net net263

The banks' Metal2 signal pins do not share one offset from the 0.48 um track
grid. Their 2,752 pin shapes fall on 164 different offsets, so no placement of
a bank puts them all on tracks. A second forced patch dropped the wires of
every net on a bank pin or a port (1,692 nets) and reconnected one pin of
each, so that the incremental global route would take them again. The
detailed route then ran without DRT-1010 but ended its first pass with
348,868 violations, as in lane route 3, because those nets got no new global
routes. The patch path of the ECO stage therefore still fails whenever the
lane needs a patch. Lane route 4 needs none, and a patch would be made at the
route stage instead, by a new route from the tree.

Trial sign-off
--------------

A whole sign-off run on the first run's databases, before the pending rows
were updated, passed every check that it reached (equivalence, crossings,
electrical, parasitics, routing, coverage, constraints, SDC, antenna, bench).
Its slack and clocks checks failed only because nothing failed under the
pending rows for the lane's setup, hold and clock slew, which were then
removed. The run was stopped there, and the recorded run was started on the
same databases.
