Top route 8
===========

The rasterizer and the blanker driver clock their port registers at about
5 ns after the ``clk`` pin at the slow corner, and the integration notes tell
the integrator to do so. The top's constraints of top route 7 counted the
stream and mark budgets from the block's own mean clock arrival instead, with
minimum delays of 0 ns. Top route 7 clocked its port registers at 4.329 to
4.509 ns at slow, so every check assumed neighbours about 0.6 ns earlier than
the documents state.

Flat timing now also times these ports against the neighbours directly. In
each func session it adds a virtual clock for each neighbour at its arrival
(5.0 ns at slow and 2.2 ns at fast), 5% early or late, with the port budgets
from it, and fails on any negative slack. Its first run was on top route 7,
rebuilt from a checkout of commit 6ced1cf on the same lane route 4:

.. code-block:: text

   ports            func-slow at 5.00     func-fast at 2.20
   raster_in            0.177 / 1.119         2.663 / 0.431
   rin_ready            2.547 / 0.434         3.640 / 0.063
   wout                 3.122 / -0.690        3.649 / -0.379
   mark_in              0.413 / 0.941         3.012 / 0.386
   mark_ready           3.766 / -0.142        4.430 / -0.172
   MISS func-slow: hold slack -0.690 ns on wout against the neighbours
   MISS func-fast: hold slack -0.379 ns on wout against the neighbours
   MISS func-slow: hold slack -0.142 ns on mark_ready against the neighbours
   MISS func-fast: hold slack -0.172 ns on mark_ready against the neighbours
   FLAT TIMING FAIL

Warped out changed up to 0.69 ns before the blanker driver's latest edge, and
it has no ready to show it. Raster in kept 0.177 ns of setup.

Constraints
-----------

The SDC still counts every budget from the mean arrival, as sign-off
requires, and adds the gap to the neighbours to the stream and mark inputs'
maximum delays and takes it off the outputs' minimum delays. The gap is
1.05 N - 0.95 M, the neighbours' latest arrival N less the block's earliest,
at each corner, with M the mean midpoint arrival that the SDC measures. A
first form, 1.05 (N - M), let sign-off read warped-out hold on top route 7 at
-0.243 ns at slow where flat timing read -0.690 ns. The timer credits the
tree that the egress registers share with the reference register, which was
nearly all of it. With the second form sign-off reads -0.690 ns at slow and
-0.379 ns at fast, as flat timing does. Where a port register shares little
tree with the reference, the form is conservative by up to 0.1 M. Raster-in
setup on top route 7 read -0.270 ns in sign-off against +0.177 ns in flat
timing.

The flow loads both corners in one session, so the inputs take the larger gap
(slow) and the outputs the smaller (fast). Before the tree the block's mean is
taken as the tree's aim, 92% of N.

Flow
----

The route and final stages read the SDC before they have parasitics, and
without wires the tree's mean comes out 0.5 ns short at slow (a gap of
1.155 ns against 0.528 ns). Estimating the wires before the SDC stopped the
route stage's repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: route.tcl, 140 EST-0104

The tree stage therefore keeps its gaps in the database (``neighbour_gaps``),
the later stages pass them to the SDC in ``NEIGHBOUR_GAPS``, and the route
stage measures them again on the global routes and sets the budgets anew
before its repair. Four runs of the route stage on the same tree decided the
rest:

=====================================  ============  =========================  =======================
Run                                    Gaps, in/out  Sign-off timing            Change that followed
=====================================  ============  =========================  =======================
1, gaps from the tree stage            0.916/0.359   hold -0.086 ns fast,       measure again on the
                                                     -0.067 ns typ (warped      global routes
                                                     out, 50 and 23 ends)
2, gaps from the global routes         0.897/0.423   the same layout and        repair the outputs
                                                     figures                    against a gap 0.25 ns
                                                                                wider
3, outputs repaired 0.25 ns wider      0.897/0.423   slack passes; 325.9 fF on  size up output buffers
                                                     apb_prdata[0]'s buffer     under the memories
                                                     (300 allowed)
4, buffers under the memories sized    0.897/0.423   pass, setup +0.490 ns,     none
                                                     hold +0.032 ns
=====================================  ============  =========================  =======================

Run 2 repaired nothing new, because the global routes put the egress
registers' clock at 1.983 ns at fast, where the extraction put it at
1.814 ns, and the output paths passed the repair's margin. The gap at fast
also came out 0.033 ns short of sign-off's. The outputs are now repaired
against a gap 0.25 ns wider, which added 71 cells on the stream and mark
outputs.

In run 3 the pin of ``apb_prdata[0]`` stands over the weight memory, and its
sg13g2_buf_1 below the memory drove 325.9 fF once detailed routing had taken
the wire round it, against 300 fF allowed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output9559/X 325.9 fF (at most 300)

The route stage now sizes to sg13g2_buf_4 the buffer of every output whose pin
stands over a memory (35 of them), before the diodes and global routing.

Results
-------

Run 4 is the layout of ``make signoff`` at commit e3b2d59. The lane is lane
route 4, unchanged.

=====================================  ==================  ==================
Figure                                 Top route 7         Top route 8
=====================================  ==================  ==================
Stream and mark ports against the      -0.690 ns (warped   +0.164 ns (warped
neighbours, worst hold (flat)          out, slow)          out, fast)
Raster-in setup against the            +0.177 ns           +0.942 ns
neighbours, slow (flat)
Setup, sign-off, func                  +0.732 ns           +0.490 ns
Hold, sign-off, func                   +0.072 ns           +0.032 ns
Flat setup / hold                      +0.714 / +0.051 ns  +0.488 / +0.032 ns
Latest clock pin, flat, slow           4.891 ns            4.923 ns
Port registers, slow, min/mean/max     4.329/4.389/4.509   4.392/4.457/4.523
Hold buffers (make hold-check)         6.30%               7.17%
Own cells, area without fill           14,999, 227,156     15,095, 229,652
                                       um2                 um2
Utilization outside the lanes          21.2%               21.3%
Global route overflow                  0                   0
Router violations                      0                   0
=====================================  ==================  ==================

Sign-off measured the gaps at 0.956 ns at slow, 0.646 ns at typical and
0.454 ns at fast, with the top's flops at a mean of 4.520, 2.857 and
1.954 ns. The worst setup path still runs from ``rin_valid`` into
``u_ingress.rin_ready``, now at +0.490 ns against the wider budget, and the
worst output hold is ``apb_prdata[16]`` at +0.147 ns at fast. Flat timing's
check of the ports against the neighbours passes at both corners:

.. code-block:: text

   ports            func-slow at 5.00     func-fast at 2.20
   raster_in            0.942 / 1.055         2.860 / 0.423
   rin_ready            1.856 / 1.098         3.356 / 0.334
   wout                 1.504 / 0.605         2.985 / 0.164
   mark_in              1.097 / 0.916         3.289 / 0.375
   mark_ready           2.531 / 1.017         3.900 / 0.312

Clock arrivals at the slow corner, midpoint, on the extracted wires:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.357  4.520  4.644
Top port registers (200)        4.392  4.457  4.523
Memory clock pins (3)           4.065  4.103  4.134
Lane clock pins (4)             2.603  2.618  2.630
==============================  =====  =====  =====

.. image:: aw_top_route_8.png
   :width: 600
   :alt: Routed top level, the four lanes in a row below the strip of memories and logic

The sign-off figures of the whole run are in *Top sign-off*.
