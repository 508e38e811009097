Top placement
=============

This placement ran the top's flow of commit b5636ca, with the band of 32 rows
that the `Top band trial <top_band_trial.rst>`__ chose. The four lanes are
macros, read from the abstract and timing views of the placed lane (`Lane
placement 2 <lane_placement_2.rst>`__). The top routes globally without
overflow and meets setup in func, where sign-off holds the test ports at 0.
With the test ports free, as the flow times them so that its repair also
closes the shift paths, the paths from scan_en fail by 0.959 ns.

.. image:: aw_top_place.png
   :width: 700
   :alt: Placed top, with the four lanes in a row and the memories and logic in the strip above them

Floorplan and grid, from the floorplan and grid logs:

.. code-block:: text

   Die: 5800.00 x 1651.86 um (3.51:1), lanes 1400.00 x 1330.56 um, strip 321.30 um
   Macro u_lane0: R0 at (40.00, 3.78) to (1440.00, 1334.34)
   Macro u_coef_mem.u_macro: R0 at (2508.00, 1456.74) to (3292.48, 1648.08)
   Corridor: lane pins from y 857.96 to 967.36 um
   Metal4 straps: pitch 48.00 um, first pair centred at x 20.00 um
   TopMetal2 straps: pitch 60.00 um, offset 4.00 um, 8.48 um from the nearest memory edge
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Scan chains, from the placement log:

.. code-block:: text

   Scan chain scan_in[8] to scan_out[8]: 621 flops, last u_field_seq.next_rows\[0\]$_DFFE_PN0P_
   Scan chain scan_in[9] to scan_out[9]: 622 flops, last u_ingress.rows_left\[11\]$_DFFE_PN0P_
   Scan chain scan_in[10] to scan_out[10]: 96 flops, last u_apb_if.apb_prdata\[31\]$_DFF_PN0_

The flow's summary:

.. code-block:: text

   die: 5800.00 x 1651.86 um
   own cells: 11142 (1339 scan flops, 1427 buffers, 1323 tie cells), 172201 um2; memories 249079 um2
   utilization outside the lanes: 19.8% of 2129652 um2
   setup WNS / TNS, placement parasitics, test ports free: -0.959 / -32.800 ns
   setup WNS / TNS, placement parasitics, test ports at 0: 0.495 / 0.000 ns
   setup WNS / TNS, global-route parasitics, test ports free: -0.230 / -2.669 ns
   setup WNS / TNS, global-route parasitics, test ports at 0: 0.699 / 0.000 ns
   global route: usage 11.45%, overflow 0 (horizontal 0, vertical 0)

Timing
------

In func with the test ports at 0, the worst path runs from rin_valid into the
ingress unit's row counter, inside the 3.8 ns input budget:

.. code-block:: text

   Startpoint: rin_valid (input port clocked by clk)
   Endpoint: u_ingress.rows_left[2]$_DFFE_PN0P_
   Fanout      Cap     Slew    Delay     Time   Description
                               3.800    3.800 ^ input external delay
        1    0.174    0.245    0.324    4.124 ^ rin_valid (in)
        1    0.151    0.121    0.308    4.432 ^ wire5278/X (sg13g2_buf_8)
        2    0.045    0.352    0.450    4.883 v _12098_/Y (sg13g2_nand2_2)
      ...
        1    0.005    0.087    0.125    7.094 v _13636_/Y (sg13g2_nand2_1)
        1    0.005    0.240    0.093    7.187 ^ _13637_/Y (sg13g2_o21ai_1)
                      0.240    0.000    7.188 ^ u_ingress.rows_left[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                        0.495   slack (MET)

With the test ports free, the failing paths in the report all start at
scan_en and end on the scan-enable pin of a flop. repair_design built the scan_en tree from
sg13g2_buf_1 cells, whose slews reach 1.0 ns:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_fit.u_mac_y.partial_high[0]$_DFF_P_
   Fanout      Cap     Slew    Delay     Time   Description
                               3.300    3.300 ^ input external delay
        3    0.185    0.275    0.331    3.631 ^ scan_en (in)
        4    0.064    0.411    0.518    4.150 ^ fanout2484/X (sg13g2_buf_1)
        5    0.158    1.003    0.889    5.039 ^ fanout2483/X (sg13g2_buf_1)
        4    0.017    0.138    0.531    5.570 ^ fanout2458/X (sg13g2_buf_1)
        4    0.016    0.114    0.210    5.780 ^ fanout2454/X (sg13g2_buf_1)
        6    0.074    0.475    0.460    6.240 ^ fanout2453/X (sg13g2_buf_1)
        8    0.108    0.685    0.733    6.973 ^ fanout2452/X (sg13g2_buf_1)
        8    0.087    0.557    0.673    7.646 ^ fanout2451/X (sg13g2_buf_1)
        8    0.123    0.781    0.794    8.439 ^ fanout2450/X (sg13g2_buf_1)
                      0.786    0.056    8.495 ^ u_fit.u_mac_y.partial_high[0]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                       -0.959   slack (VIOLATED)

The reset bypass from test_mode is repaired the same way and passes with
0.110 ns to spare. Both are test-mode nets, timed in func only by the flow's
own reports. In shift they have a 40 ns period. No fix has been made yet, and
the item stays open.

Utilization
-----------

The top's cells and memories fill (172,201 + 249,079) / 2,129,652 = 19.8% of
the area outside the lanes. The first plan expected about 30%, and the
specification asks for 52% at both levels.

==========================================  ======================  ======================
Figure                                      First plan              Top placement
==========================================  ======================  ======================
Die                                         5,800 x 1,410 um        5,800.00 x 1,651.86 um
Aspect ratio                                4.1:1                   3.51:1
Lane height                                 1,150 um                1,330.56 um
Band under the coefficient memory           about 61 um             121 um
Top's cell area                             280,000 um2             172,201 um2
Utilization outside the lanes               about 30%               19.8%
==========================================  ======================  ======================

All three differences lower the figure. The logic is smaller than estimated,
the band is taller (see the band trial), and the taller lane lengthens the
margins and channels beside the lanes, which count as the top's area. The
figure is reported as measured, without padding, and stays an open item of
sign-off.

Not checked
-----------

Hold was not timed, and no clock tree, detailed routing or DRC was run. The
timing is with ideal clocks and rests on the placed lane's views, so it is an
estimate. Shift was not timed on its own. The lanes' internal paths and the
hops between lanes are not part of this run and wait for the flat timing on
routed views.
