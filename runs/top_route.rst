Top route
=========

This run took the top from its clock tree through global and detailed
routing, extraction and GDS, with the top flow of commit 2a57a71. The lanes
are the routed lane's own LEF and Liberty from `Lane route
<lane_route.rst>`__, so this is the only top route of this pass, and none was
run on views of the placed lane. It routes cleanly and meets hold, and
setup fails only on the rst_n paths of `Top clock trunk <top_trunk.rst>`__.

.. image:: aw_top_place.png
   :width: 600
   :alt: Top level, four lanes in a row with the memories and the top's logic above them

The flow's summaries after global route and at the end:

.. code-block:: text

   lane boundary diodes: 911
   global route: usage 11.76%, overflow 0 (horizontal 0, vertical 0)
   hold at slow after repair, global-route parasitics: WNS 0.142 ns, TNS 0.000 ns
   hold at fast after repair, global-route parasitics: WNS 0.091 ns, TNS 0.000 ns

   setup at slow, test ports free: WNS -2.279 ns, TNS -1002.220 ns
   setup at slow, test ports held: WNS -0.960 ns, TNS -4.337 ns
   setup at fast, test ports held: WNS 2.407 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.123 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.064 ns, TNS 0.000 ns
   own cells: 13730, 212189 um2 without fill; memories 249079 um2
   utilization outside the lanes: 22.1% of 2090829 um2
   router violations: 0
   antenna violations: 0 nets

Diagnosis
---------

With the test ports held, as sign-off's func mode holds them, the only
failing paths run from rst_n into the two reset synchronizers
(``u_core_reset`` and ``u_apb_core_reset``):

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_apb_core_reset.meta$_DFF_PN0_
                               3.300    8.416 ^ input external delay
                               8.330    8.330   max_delay
                              -0.960   slack (VIOLATED)

This is the same exception as at the clock tree, which charges the clock
insertion to the launch side only. The worst figure moved from -2.317 ns at
the clock tree to -2.279 ns after routing. The fix is in the constraint.

The clock after routing, at slow:

=========================  =====  =====  =====  ==========================
Pins                       Min    Mean   Max    Off the flop mean, at most
=========================  =====  =====  =====  ==========================
Top flops (1,243)          4.595  4.835  4.985  0.240 ns
Top port registers (200)   4.595  4.709  4.873  0.240 ns
Memories (3)               4.268  4.390  4.506  0.567 ns
Lane clk pins (4)          2.346  2.402  2.442
Lane registers (views)     3.797  4.444  5.075
=========================  =====  =====  =====  ==========================

The flow's electrical report lists three memory data pins at the slew limit
(0.60 ns, slack -0.00), three clock nets with fanout 16 or 25 against 8, and
one pin at 0.32 pF against 0.30 pF.

======================================  ==================  ==================
Figure                                  Clock tree          Final, extracted
======================================  ==================  ==================
Setup WNS, slow, flow's worst           -2.317 ns           -2.279 ns
Setup WNS / TNS, slow, test ports held  not reported        -0.960 / -4.337 ns
Hold WNS, slow / fast                   +0.103 / +0.052 ns  +0.123 / +0.064 ns
Router violations                       not run             0
Own cells                                                   13,730
Utilization outside the lanes           19.2% (floorplan)   22.1%
======================================  ==================  ==================

Not checked
-----------

The flow extracts one nominal set of parasitics for both corners, so the fast
figures are estimates. The lanes are timed from their Liberty views, and the
flat timing script has not been run on the routed views. The picture above is
of the placed top, because no picture of the routed top has been added to
runs/.
