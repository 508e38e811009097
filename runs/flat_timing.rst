Flat timing, routed views
=========================

``make flat-timing FLAT_SESSIONS="func-slow func-fast"`` read both levels'
final netlists, the top's extracted parasitics and the lane's for each of the
four instances, with propagated clocks and the func constraints. The shift
sessions were not run in this pass.

The first attempt stopped before timing anything:

.. code-block:: text

   flat timing: 1148 unannotated and 0 partially annotated nets, 512 outputs without load
   flat timing: FAILED: 1148 nets without parasitics and 0 partly annotated

The 1,148 nets are the outputs of the clock tree's dummy load cells
(``clkload*``), which drive nothing. The script counted a net as loadless only
when the driver was its only pin. It now counts the net's input pins and output
ports, so such an output passes like a write port's unused read data, and the
run went on:

.. code-block:: text

   flat timing: 0 unannotated and 0 partially annotated nets, 1660 outputs without load

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   -1.073 ns (137)     +2.490 ns
Hold WNS                                    +0.077 ns           +0.021 ns
Least hop hold (lane 3 to the top)          +0.594 ns           +0.350 ns
Hop hold, lane 1 to lane 2 (raster in)      +2.537 ns           +1.027 ns
Latest clock insertion                      5.342 ns            2.536 ns
Port-register arrivals, offset and spread   0.164, 0.278 ns     0.071, 0.131 ns
==========================================  ==================  ==================

.. code-block:: text

   MISS func-slow: setup WNS -1.073 ns, 137 endpoints
   MISS func-slow: insertion 5.342 ns at u_lane3/u_line_buf.g_bank[2].address[7]$_DFF_P_/CLK
   FLAT TIMING FAIL

The setup miss is the lane's own path (see the lane sign-off record). Every
hop holds at both corners, with the least margin from lane 3 into the top's
warped-out register. The insertion limit of 5.1 ns is missed by 0.24 ns at the
latest lane registers, because the trunk aimed each lane's latest register at
5.0 ns by midpoint arrivals, while the check takes late, derated arrivals. The
next trunk should aim about 0.25 ns earlier. Both levels extract one nominal
set of parasitics, so these figures do not carry sign-off's scaling of
capacitance by corner.

Shift mode
----------

``make flat-timing FLAT_MODES=shift`` then ran the shift sessions on the same
routed views. Setup and hold hold at both corners, and so does every hop.
Insertion misses as in func, because the tree is the same:

==========================================  ==================  ==================
Figure                                      shift, slow         shift, fast
==========================================  ==================  ==================
Setup WNS                                   +23.035 ns          +26.828 ns
Hold WNS                                    +0.048 ns           +0.021 ns
Least hop hold (lane 3 to the top)          +0.594 ns           +0.350 ns
Latest clock insertion                      5.342 ns            2.536 ns
Latest at the top, slow                     5.234 ns
Latest in the lanes, slow                   5.248 to 5.342 ns
==========================================  ==================  ==================

The top's own latest register, at 5.234 ns, also misses 5.1 ns once derated,
so the next trunk aims the top's registers at a mean of 4.6 ns and the lanes'
latest registers at 4.7 ns by their views.

Second routes
-------------

``make flat-timing`` on `Top route 2 <top_route_2.rst>`__ and `Lane route 2
<lane_route_2.rst>`__, before the lane's ECO, in both modes at both corners.
The retuned trunk brings every register under the limit, and setup holds:

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   +0.136 ns           +2.818 ns
Hold WNS                                    +0.033 ns           -0.045 ns (12)
Least hop hold (lane 3 to the top)          +0.765 ns           +0.306 ns
Latest clock insertion                      4.973 ns            2.262 ns
Latest at the top, slow                     4.934 ns
Latest in the lanes, slow                   4.883 to 4.973 ns
Port-register arrivals, offset and spread   0.120, 0.203 ns     0.042, 0.068 ns
==========================================  ==================  ==================

Shift mode gives the same insertion, hold and hop figures, and setup of
+22.735 ns at slow. The 12 hold misses are the lane's own, three in each
instance, such as ``u_lane3/u_line_buf.read_done[1]`` on its scan hop. They
are the misses that the lane's sign-off run found at -0.058 ns, and the
lane's ECO repairs them.

.. code-block:: text

   MISS func-fast: hold WNS -0.045 ns, 12 endpoints
   MISS shift-fast: hold WNS -0.045 ns, 12 endpoints
   FLAT TIMING FAIL

Previous routes
---------------

``make flat-timing`` on `Top route 3 <top_route_3.rst>`__ and the lane after
its ECO (`Lane post-route ECO <lane_eco.rst>`__), in both modes at both
corners. Insertion, port registers and every hop between the levels meet
their limits. The setup and hold misses are the lane's own, the same in all
four instances, from its ECO:

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   -0.178 ns (48)      +2.709 ns
Hold WNS                                    -0.008 ns (4)       -0.148 ns (168)
Least hop hold (lane 3 to the top)          +0.620 ns           +0.313 ns
Latest clock insertion                      4.931 ns            2.341 ns
Latest at the top, slow                     4.931 ns
Latest in the lanes, slow                   4.842 to 4.930 ns
Port-register arrivals, offset and spread   0.159, 0.263 ns     0.061, 0.099 ns
==========================================  ==================  ==================

.. code-block:: text

   MISS func-slow: setup WNS -0.178 ns, 48 endpoints
   MISS func-slow: hold WNS -0.008 ns, 4 endpoints
   MISS func-fast: hold WNS -0.148 ns, 168 endpoints
   MISS shift-slow: hold WNS -0.008 ns, 4 endpoints
   MISS shift-fast: hold WNS -0.148 ns, 160 endpoints
   FLAT TIMING FAIL

Top route 4 on lane route 3
---------------------------

``make flat-timing`` on `Top route 4 <top_route_4.rst>`__ and `Lane route 3
<lane_route_3.rst>`__, in both modes at both corners. Insertion, port
registers and every hop between the levels meet their limits. The setup and
hold misses are the lane's own, the same in all four instances, as in the
lane's sign-off run:

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   -0.017 ns (4)       +2.779 ns
Hold WNS                                    -0.022 ns (4)       -0.083 ns (48)
Least hop hold (lane 3 to the top)          +0.672 ns           +0.283 ns
Latest clock insertion                      4.961 ns            2.276 ns
Latest at the top, slow                     4.892 ns
Latest in the lanes, slow                   4.843 to 4.961 ns
Port-register arrivals, offset and spread   0.177, 0.262 ns     0.065, 0.096 ns
==========================================  ==================  ==================

.. code-block:: text

   MISS func-slow: setup WNS -0.017 ns, 4 endpoints
   MISS func-slow: hold WNS -0.022 ns, 4 endpoints
   MISS func-fast: hold WNS -0.083 ns, 48 endpoints
   MISS shift-slow: hold WNS -0.022 ns, 4 endpoints
   MISS shift-fast: hold WNS -0.083 ns, 48 endpoints
   FLAT TIMING FAIL

The shift sessions match func, because sign-off's shift constraints hold the
same clock tree. Hold inside a lane reads slightly better flat (-0.083 ns at
fast) than in the lane's own sign-off run (-0.091 ns). The cause of the
difference was not traced.

Top route 5 on lane route 4
---------------------------

``make flat-timing`` ran on the third run of `Top route 5 <top_route_5.rst>`__
and on `Lane route 4 <lane_route_4.rst>`__, in both modes at both corners. It
read the top's final netlist and the lane's netlist after its ECO stage, which
passed lane route 4 through unchanged. Each level's extraction was scaled by
1.12 at slow and 0.88 at fast, as sign-off scales it, and every net was
annotated:

.. code-block:: text

   flat timing: 0 unannotated and 0 partially annotated nets, 1711 outputs without load

Setup, hold, insertion, the port registers and every hop between the levels
meet their limits, and the run passes. This is the first flat run without a
miss.

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   +0.688 ns           +2.888 ns
Hold WNS                                    +0.160 ns           +0.036 ns
Least hop hold (lane 3 to the top)          +0.704 ns           +0.264 ns
Hop hold, lane 1 to lane 2 (raster in)      +2.345 ns           +0.903 ns
Latest clock insertion                      4.906 ns            2.175 ns
Latest at the top                           4.825 ns            2.079 ns
Latest in the lanes                         4.793 to 4.906 ns   2.125 to 2.175 ns
Port-register arrivals, offset and spread   0.151, 0.240 ns     0.067, 0.108 ns
==========================================  ==================  ==================

.. code-block:: text

   Setup and hold (ns)
   session       setup WNS        TNS  failing   hold WNS        TNS  failing
   func-slow         0.688      0.000        0      0.160      0.000        0
   func-fast         2.888      0.000        0      0.036      0.000        0
   shift-slow       20.585      0.000        0      0.160      0.000        0
   shift-fast       26.001      0.000        0      0.036      0.000        0

   Clock arrival at the port registers (ns), midway between early and late, within 0.3 of their mean and 0.8 apart
   session      clock      pins     mean  earliest   latest   offset   spread
   func-slow    clk         200    4.389     4.300    4.540    0.151    0.240
   func-fast    clk         200    1.898     1.858    1.966    0.067    0.108

   FLAT TIMING PASS

The worst setup path runs from the ``rin_valid`` port to the ingress unit's
row counter (``u_ingress.rows_left[7]``), and the worst hold path at fast ends
at a register of the top that takes the weight memory's read data
(``weight_read_q[1]``), so both lie in the top. The least hold slack inside a
lane is +0.054 ns at fast, on the scan input of
``u_row_coef.g_axis[1].u_axis.b0_value[67]`` in each of the four instances.
The shift sessions give the same hold, hop and insertion figures as func. The
port registers' midpoint arrivals at slow are those that top route 5's third
run reports from its own extraction.

Against the routes before, the insertion has come down and the least hop
margin at fast is slightly smaller:

==========================================  ===========================  ===========================
Figure, func                                Top route 4 on lane route 3  Top route 5 on lane route 4
==========================================  ===========================  ===========================
Setup WNS, slow                             -0.017 ns (4)                +0.688 ns
Hold WNS, fast                              -0.083 ns (48)               +0.036 ns
Least hop hold, fast (lane 3 to the top)    +0.283 ns                    +0.264 ns
Latest clock insertion, slow                4.961 ns                     4.906 ns
Port-register spread, slow                  0.262 ns                     0.240 ns
==========================================  ===========================  ===========================

``make hold-check`` then ran on the same databases and gives hold buffers of
1.34% of the lane's cell area and 6.45% of the top's, against the limit of
10%.

Top route 6 on lane route 4, from make signoff
-----------------------------------------------

``make signoff`` from a clean checkout of commit 9429407 rebuilt both levels
from the committed scripts, and its flat timing step ran on the result. The
rebuilt lane equals lane route 4 and the rebuilt top equals `Top route 6
<top_route_6.rst>`__: every stage log gives the same slack, cell and
violation figures. Every net was annotated and the run passes:

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   +0.660 ns           +2.884 ns
Hold WNS                                    +0.166 ns           +0.036 ns
Least hop hold (lane 3 to the top)          +0.704 ns           +0.266 ns
Hop hold, lane 1 to lane 2 (raster in)      +2.285 ns           +0.879 ns
Hop hold, top to lane 0 (raster in)         +1.199 ns           +0.399 ns
Latest clock insertion                      4.872 ns            2.156 ns
Latest at the top                           4.798 ns            2.058 ns
Latest in the lanes                         4.757 to 4.872 ns   2.110 to 2.156 ns
Port-register arrivals, offset and spread   0.123, 0.178 ns     0.055, 0.080 ns
==========================================  ==================  ==================

.. code-block:: text

   Setup and hold (ns)
   session       setup WNS        TNS  failing   hold WNS        TNS  failing
   func-slow         0.660      0.000        0      0.166      0.000        0
   func-fast         2.884      0.000        0      0.036      0.000        0
   shift-slow       20.655      0.000        0      0.166      0.000        0
   shift-fast       26.077      0.000        0      0.036      0.000        0

   FLAT TIMING PASS

The worst setup path again runs from the ``rin_valid`` port into the ingress
unit (``u_ingress.rin_ready``), and the worst hold path at fast lies in the
fit's y multiplier (``u_fit.coef_write_data[63]`` to
``u_fit.u_mac_y.sum_high[16]``), both in the top. The shift sessions give the
same hold, hop and insertion figures as func. Against top route 5, the load
repair at placement moved the latest register 34 ps earlier and narrowed the
port registers' spread from 0.240 to 0.178 ns.

``make hold-check`` in the same run gives hold buffers of 1.34% of the lane's
cell area and 6.21% of the top's, against the limit of 10%.

Top route 7 on lane route 4, from make signoff
-----------------------------------------------

``make signoff`` from a clean checkout of commit a84b41d rebuilt both levels,
with the diodes beside the memory inputs of `Top route 7 <top_route_7.rst>`__,
and its flat timing step passes:

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   +0.714 ns           +2.894 ns
Hold WNS                                    +0.200 ns           +0.051 ns
Least hop hold (lane 3 to the top)          +0.698 ns           +0.261 ns
Hop hold, lane 1 to lane 2 (raster in)      +2.295 ns           +0.889 ns
Hop hold, top to lane 0 (raster in)         +1.205 ns           +0.401 ns
Latest clock insertion                      4.891 ns            2.174 ns
Latest at the top                           4.831 ns            2.096 ns
Latest in the lanes                         4.784 to 4.891 ns   2.127 to 2.174 ns
Port-register arrivals, offset and spread   0.120, 0.180 ns     0.056, 0.089 ns
==========================================  ==================  ==================

.. code-block:: text

   Setup and hold (ns)
   session       setup WNS        TNS  failing   hold WNS        TNS  failing
   func-slow         0.714      0.000        0      0.200      0.000        0
   func-fast         2.894      0.000        0      0.051      0.000        0
   shift-slow       20.576      0.000        0      0.200      0.000        0
   shift-fast       26.039      0.000        0      0.051      0.000        0

   FLAT TIMING PASS

The worst setup path still runs from the ``rin_valid`` port into
``u_ingress.rin_ready``. The worst hold path at fast is now the warped-out
port path from ``u_egress.wout_data[49]`` to its port, with the output budget
of the top's constraints. Against top route 6 the latest clock pin is 19 ps
later (4.891 ns, against the limit of 5.1 ns), and the port registers'
spread grew by 2 ps.

``make hold-check`` in the same run gives hold buffers of 1.34% of the lane's
cell area and 6.30% of the top's, against the limit of 10%.

Top route 8 on lane route 4
---------------------------

The script now also times the stream and mark ports against virtual clocks
at the neighbours' port registers, 5.0 ns at slow and 2.2 ns at fast, 5%
early or late (`Top route 8 <top_route_8.rst>`__). That check fails top
route 7 on warped-out and ``mark_ready`` hold. The flat timing step of
``make signoff`` at commit e3b2d59 passes on top route 8:

==========================================  ==================  ==================
Figure                                      func, slow          func, fast
==========================================  ==================  ==================
Setup WNS                                   +0.488 ns           +2.660 ns
Hold WNS                                    +0.148 ns           +0.032 ns
Least hop hold (lane 3 to the top)          +0.612 ns           +0.225 ns
Hop hold, top to lane 0 (raster in)         +1.090 ns           +0.375 ns
Ports against the neighbours, least setup   +0.942 ns           +2.860 ns
Ports against the neighbours, least hold    +0.605 ns           +0.164 ns
Latest clock insertion                      4.923 ns            2.181 ns
Port-register arrivals, offset and spread   0.066, 0.131 ns     0.026, 0.049 ns
==========================================  ==================  ==================

.. code-block:: text

   ports            func-slow at 5.00     func-fast at 2.20
   raster_in            0.942 / 1.055         2.860 / 0.423
   rin_ready            1.856 / 1.098         3.356 / 0.334
   wout                 1.504 / 0.605         2.985 / 0.164
   mark_in              1.097 / 0.916         3.289 / 0.375
   mark_ready           2.531 / 1.017         3.900 / 0.312
   FLAT TIMING PASS

The worst setup path runs from ``rin_valid`` into ``u_ingress.rin_ready``
against the wider input budget, and the worst hold path is a register path
inside the top. ``make hold-check`` in the same run gives hold buffers of
1.34% of the lane's cell area and 7.17% of the top's, against the limit of
10%.
