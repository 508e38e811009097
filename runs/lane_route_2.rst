Lane route 2
============

This run rebuilt the lane from its floorplan with the flow of commit daa2b2e.
Its changes answer the first route and sign-off run:

- Wire estimates scale the capacitance by corner as sign-off scales the
  extraction (1.12 at slow, 0.88 at fast), see `Lane wire-scale trial
  <lane_wire_scale_trial.rst>`__.
- Every slew in the flow is bounded at 1.0 ns, so that a weak gate on a long
  wire round a bank is buffered or sized up whatever the estimate.
- Setup is repaired at global route with a margin of 0.1 ns, and slew with a
  margin of 25% for the banks' typical-corner limit.
- The tree stage splits any gated-clock root with more than 8 sinks.
- The final stage extracts with the platform's rules and writes a scaled
  SPEF for each corner. Each timing view reads its own corner's file.
- The lane's rst_n has a minimum input delay of 0.2 ns.

The flow's summaries after the clock tree, after global route and at the end:

.. code-block:: text

   setup at slow: WNS -0.007 ns, TNS -0.007 ns
   hold at fast: WNS 0.078 ns, TNS 0.000 ns
   hold buffers: 356, 5813 um2, 0.80% of the cell area of 723202 um2

   global route: usage 34.29%, overflow 0 (horizontal 0, vertical 0)
   setup WNS at slow, global-route parasitics: -0.227 ns
   hold WNS at fast, global-route parasitics: 0.043 ns

   parasitics: extracted with IHP_rcx_patterns.rules, capacitance x1.12 at slow and x0.88 at fast
   setup at slow: WNS -0.004 ns, TNS -0.008 ns
   hold at slow: WNS -0.024 ns, TNS -0.024 ns
   hold at fast: WNS -0.058 ns, TNS -0.130 ns
   cells: 46521, 758105 um2 without fill, banks 385067 um2
   hold buffers: 1916, 31295 um2, 4.13% of the cell area
   router violations: 0
   antenna violations: 0 nets

The flow's worst setup path runs from scan_en, which the flow leaves free and
sign-off holds at 0 in func mode.

Sign-off of this layout
-----------------------

A whole sign-off run was started on this layout and stopped after its timing
checks, once the equivalence check had failed. Its results:

=====================  =====================================================
Check                  Result
=====================  =====================================================
Setup                  pass in both modes at every corner (was -1.859 ns)
Removal, rst_n         pass (was -0.041 ns)
Parasitics             pass, every net annotated (200 nets were partly)
Hold                   -0.058 ns at fast on 4 endpoints, scan hops such as
                       ``u_line_buf.g_bank[1].data[14]`` to ``read_done[1]``
Slew at slow           4 bank pins, ``u_bank_0_0`` A_MEN and A_WEN at
                       0.647 ns against 0.595 ns
Equivalence            fail: the clock pins of bank row 0 differ from the
                       synthesized netlist
=====================  =====================================================

The tree stage hangs each bank row on the tree net whose arrival is nearest
its target. For row 0 it chose the root of the bilinear stage's gated clock:

.. code-block:: text

   Bank clock buffer bank_clock_buffer_0: 4 pins of row 0 on clknet_0_u_bilinear.row_clk, 1.811 ns against 1.567 ns, 55 um away

Row 0 would then see a clock only while the bilinear stage works, which the
equivalence check caught.

Third run, stopped
------------------

A third run limited the tree stage's choice to nets that reach the clk port
through buffers alone, and took row 0 to a leaf net of the free clock
(``clknet_leaf_26_clk``, 187 um away). At global route, hold repair started
from -0.949 ns on 2,290 endpoints (this run: -0.290 ns on 1,640) and stalled
at -0.663 ns after 1,850 iterations, and setup after repair was -0.474 ns
against -0.227 ns. It was stopped before detailed routing. The cause was not
traced. The extra load on a leaf net is one candidate, so the fix moved to a
post-route ECO on this run's database, which hangs row 0 on a trunk net
instead (see `Lane post-route ECO <lane_eco.rst>`__). The tree stage itself
still makes the wrong choice, and a rebuild from the tree on needs the ECO.
