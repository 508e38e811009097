Lane post-route ECO
===================

The stage in ``flow/aw_lane/eco.tcl`` (make target ``lane-eco``) takes the
routed lane (``6_final.odb``) through one ECO round of the kind that the
sign-off tool's closing notes describe: extracted parasitics for both corners,
fill removed, repair of slew, capacitance, fanout, setup and hold on the
extracted parasitics, detailed placement with the unchanged cells locked, the
wires of every changed net destroyed, incremental global routing and detailed
routing. It was run three times in this pass and did not finish.

Cause
-----

The lane misses setup by 1.859 ns at the slow corner in its sign-off run. The
worst path, ``u_lane_seq.row_count[3]`` to ``row_slot[3]``, runs through two
gates that each drive about 159 fF of wire detouring round a bank, because
placement put part of ``u_lane_seq`` in the odd bank band. The flow's own
final report gave only -1.073 ns on the same layout: it reads the one
nominal extraction at both corners, while sign-off scales the capacitance by
1.12 at the slow corner and 0.88 at the fast one. The ECO stage applies the
same scaling and reproduces -1.859 ns.

Result
------

======================================  ==================  ===========================
Figure                                  Before (6_final)    After repair, before routing
======================================  ==================  ===========================
Setup WNS at slow                       -1.859 ns           -0.699 ns, 31 endpoints
Setup TNS at slow                       -83.9 ns            not kept
Hold WNS at slow                        -0.091 ns           +0.053 ns
Slew, capacitance, fanout misses        82, 6, 12 pins      reported fixed
Fanout of the two gated-clock roots     16 each             8 and 8 each
======================================  ==================  ===========================

The "after" figures are the repair tool's own estimate before routing, with
new wires counted as unloaded, so they are optimistic. The repair stalled at
-0.699 ns because it cannot buffer nets that carry extracted parasitics
(RSZ-0075). Detailed routing then stopped with DRT-1010 (a non-orthogonal
wire) where kept wires meet the bank pins and the lane's ports. The script now
also drops the wires of those port nets, and that version has not been run.

Next
----

Buffer the two long nets of the critical path by hand (``insert_buffer`` on
the nets that ``_66914_`` and ``_66922_`` drive) or keep ``u_lane_seq`` out of
the bank bands at placement, make the flow's final report scale the
parasitics as sign-off does, and run the stage to a routed, extracted result.
Routing, antennas, fill, hold at the fast corner and the typical-corner slew
of the banks' data pins were not reached in this pass.

Second pass: ECO on lane route 2
--------------------------------

The stage ran again on the database of `Lane route 2 <lane_route_2.rst>`__,
with three jobs: move bank row 0's clock buffer off the bilinear stage's
gated clock, repair the bank pins' slew with a 25% margin, and repair hold
with a margin of 0.03 ns. The tree-split and setup repair of the first pass
were dropped, because the tree stage now splits wide roots and setup passed
in sign-off.

.. code-block:: text

   Bank clock buffer bank_clock_buffer_0: from clknet_0_u_bilinear.row_clk (2.008 ns) to clknet_1_1_1_clk_regs (1.967 ns), 698 um away
   [INFO RSZ-0034] Found 80 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 42 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Cells added 31, removed 0, resized 65, moved 0

Routing the changes took three tries:

- With the wires of the changed nets dropped, and those of every port and
  bank net, the detailed router kept the rest as fixed and ended its first
  pass with 408,982 violations (143,148 shorts on Metal3 alone). It was
  stopped in its second pass.
- With every signal wire dropped and incremental global routing, the global
  router took one net at a time and had not ended after 20 minutes.
- With every signal wire dropped and global routing from scratch, the lane
  routed cleanly: no overflow, 0 violations after the fourth pass, and 0
  antenna violations after one round of diodes. The stage took 53 minutes.

.. image:: aw_lane_route_eco.png
   :width: 500
   :alt: Lane after the ECO's full reroute, with the bank column in the middle

Result
------

The flow's own extracted figures, before and after:

.. code-block:: text

                                 6_final      7_eco
   setup WNS at slow (ns)         -0.004     -1.795
   setup TNS at slow (ns)         -0.008    -11.831
   hold WNS at slow (ns)          -0.024     -0.080
   hold WNS at fast (ns)          -0.058     -0.148
   hold TNS at fast (ns)          -0.130     -2.453
   router violations: 0
   antenna violations: 0 nets

The ECO made timing worse, for two reasons that its reports show:

- The worst setup path runs from scan_en through a ``buf_1`` that the slew
  repair inserted (``fanout18428``), which now drives 359 fF at a slew of
  2.25 ns. The repair sized the new buffer against the extracted parasitics,
  in which a new net has no wire. Sign-off's modes hold scan_en constant, so
  this path is not timed there, but the same sizing error can sit on real
  paths.
- The worst hold path, ``u_row_coef.running`` to ``step[5]`` at -0.148 ns,
  has 0.575 ns of clock skew at the fast corner. Hanging bank row 0's buffer
  on a trunk net 698 um away slowed that net's whole subtree.

A whole sign-off run of this layout was started; its record is in `Lane
sign-off <lane_signoff.rst>`__. The next ECO should buffer new nets with
estimated wires (``estimate_parasitics -placement`` on the changed nets)
and hang the bank buffer on a net near the banks, or the tree stage should
choose the bank tap among free-clock nets itself and the route be rebuilt.
