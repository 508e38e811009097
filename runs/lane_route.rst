Lane route
==========

This run took lane placement 3 through the clock tree, global and detailed
routing, extraction, GDS, LEF and per-corner Liberty, with the lane flow of
commit 2a57a71. Every stage before extraction met setup, and the extracted
database misses it by 1.073 ns at the slow corner.

.. image:: aw_lane_route.png
   :width: 500
   :alt: Routed lane, with the bank column in the middle

The flow's summaries, after the clock tree, after global route and at the
end:

.. code-block:: text

   setup at slow: WNS 0.024 ns, TNS 0.000 ns
   hold at slow: WNS 0.114 ns, TNS 0.000 ns
   hold buffers: 360, 5879 um2, 0.82% of the cell area of 716405 um2

   global route: usage 34.42%, overflow 0 (horizontal 0, vertical 0)
   setup WNS at slow, global-route parasitics: 0.175 ns

   parasitics: extracted with rcx_patterns.rules
   setup at slow: WNS -1.073 ns, TNS -23.315 ns
   hold at slow: WNS -0.084 ns, TNS -0.167 ns
   hold at fast: WNS -0.038 ns, TNS -0.075 ns
   hold buffers: 1807, 29508 um2, 3.96% of the cell area
   router violations: 0
   antenna violations: 0 nets

Clock tree
----------

The lane's tree is balanced within the lane and not padded. The bank clock
pins hang on their own branch off the root and arrive about 0.6 ns before
the flops, which gains read margin. After routing, at the slow corner:

=========================  =====  =====  =====  ================================
Pins                       Min    Mean   Max    Off the flop mean, at most
=========================  =====  =====  =====  ================================
Flops (4,913)              2.274  2.520  2.910  0.390 ns
Bank clock pins (8)        1.771  1.924  2.077  0.749 ns
Port registers (795)       2.387  2.516  2.672  0.152 ns
=========================  =====  =====  =====  ================================

The top's trunk supplies the rest of the insertion (see `Top clock trunk
<top_trunk.rst>`__).

Routing
-------

Global route had no overflow. Routing took 44 minutes and ended with 0
router violations. The antenna repair added 209 diodes at the lane's ports
and left 0 antenna violations.

Extraction gap
--------------

Global route promised +0.175 ns, and extraction gives -1.073 ns, a gap of
about 1.25 ns on the worst path. That path runs inside the lane's sequencer:

.. code-block:: text

   Startpoint: u_lane_seq.row_count[3]$_DFFE_PN0P_
   Endpoint: u_lane_seq.row_slot[3]$_DFFE_PN1P_

Placement put part of ``u_lane_seq`` in the band between the odd-row banks,
and its nets detour round a bank on the layers left free over it. The global
router's estimate doesn't see the detour. The fix that follows is to keep the
sequencer out of the bank bands and to repair setup on the extracted
parasitics.

The hold misses at the end are two paths, from rst_n into the lane's reset
synchronizer (``u_reset_sync.meta`` and ``u_reset_sync.held``). They are
removal checks on the synchronizer's reset pins, which the flow's hold repair
left open.

===========================================  ===============  ===============
Figure                                       Clock tree       Final, extracted
===========================================  ===============  ===============
Setup WNS, slow                              +0.024 ns        -1.073 ns
Setup TNS, slow                              0 ns             -23.3 ns
Setup WNS, fast                              +1.946 ns        +1.977 ns
Hold WNS, slow / fast                        +0.114 / +0.080  -0.084 / -0.038
Hold buffers                                 360 (0.82%)      1,807 (3.96%)
Cells                                                         45,782
Cell area without fill, banks included                        745,550 um2
Utilization                                                   60.3%
===========================================  ===============  ===============

Not checked
-----------

The flow extracts one nominal set of parasitics and writes it for both
corners, so the fast SPEF is a copy of the slow one and the fast figures are
estimates. The port diodes' names carried brackets, so 200 of 45,544 nets
were only partly annotated in sign-off (see `Lane sign-off
<lane_signoff.rst>`__). route.tcl was fixed after this run, and the run has
not been repeated.
