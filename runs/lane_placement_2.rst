Lane placement 2
================

This placement ran the lane flow of commit d316976 on the RTL of commit
4292edd, with only the flops on scan_en (see `Lane placement 1
<lane_placement_1.rst>`__). The lane is 1,400.00 x 1,330.56 um, 51.9% full
at the start and 54.2% after placement. It routes globally without overflow,
but setup fails between registers, by 0.649 ns at placement and by 2.130 ns
with global-route parasitics.

.. image:: aw_lane_place.png
   :width: 500
   :alt: Placed lane, with the bank column in the middle and the row-coefficient unit above it

The flow's summary:

.. code-block:: text

   setup WNS, placement parasitics: -0.649 ns
   setup TNS, placement parasitics: -24.047 ns, 106 endpoints failing
   setup WNS between registers, placement parasitics: -0.649 ns
   setup WNS, global-route parasitics: -2.130 ns
   utilization: 54.2% of 1839076 um2
   global route: usage 29.68%, overflow 0 (horizontal 0, vertical 0)

and the congestion picture's note:

.. code-block:: text

   tiles of 28.8 um, busiest at 110% of its adjusted tracks

Global routing used Metal2 at 58.6%, Metal3 at 47.1%, Metal4 at 20.8% and
Metal5 at 17.3%, so the bank column and its bands leave room to route.

Cause
-----

At placement the failing paths are the wide additions of the datapath. The
worst in each unit:

===============  ==========
Unit             Setup WNS
===============  ==========
aw_fwd_axis      -0.65 ns
aw_row_axis      -0.59 ns
aw_bilinear      -0.28 ns
aw_row_out       -0.09 ns
===============  ==========

With global-route parasitics a different path leads. A select register of the
row stepper fans out across both 70-bit axes of the row reduction. Most of
the repeaters that placement put on it are sg13g2_buf_1 cells, and their
slews reach 1.15 ns:

.. code-block:: text

   Startpoint: u_row_coef.u_row_step.select_b[15]$_DFF_PN0_
   Endpoint: u_row_coef.g_axis[0].u_axis.b0_value[69]$_DFF_P_
   Fanout      Cap     Slew    Delay     Time   Description
        3    0.021    0.158    0.388    0.388 ^ u_row_coef.u_row_step.select_b[15]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        7    0.081    0.085    0.210    0.597 ^ place17248/X (sg13g2_buf_8)
        8    0.120    0.753    0.666    1.263 ^ place17247/X (sg13g2_buf_1)
        8    0.067    0.228    0.509    1.772 ^ place17244/X (sg13g2_buf_2)
        8    0.067    0.428    0.472    2.244 ^ place17243/X (sg13g2_buf_1)
        8    0.182    1.152    1.037    3.281 ^ place17242/X (sg13g2_buf_1)
        7    0.147    0.933    1.070    4.351 ^ place17241/X (sg13g2_buf_1)
        6    0.114    1.143    1.354    5.705 v _52627_/Y (sg13g2_nand2_1)
        1    0.123    1.845    1.348    7.053 ^ _52747_/Y (sg13g2_o21ai_1)
      ...
                                        9.847   data arrival time
                                       -2.130   slack (VIOLATED)

Fix
---

A timing pass of the RTL splits the wide additions. Its placement run is under
way, and its figures will go into the table below when it ends.

Before and after
----------------

==========================================  ===================  ==========================
Figure                                      Placement 2          Placement 3, timing pass
==========================================  ===================  ==========================
Setup WNS, placement parasitics             -0.649 ns            pending
Setup TNS, placement parasitics             -24.05 ns            pending
Setup WNS, global-route parasitics          -2.130 ns            pending
Global-route overflow                       0                    pending
Utilization after placement                 54.2%                pending
==========================================  ===================  ==========================

Not checked
-----------

Hold was not timed, and no clock tree, detailed routing or DRC was run. The
timing is with ideal clocks. The scan_en and test_mode ports were left free,
as the flow times them.
