Top route 2
===========

This run rebuilt the top from synthesis to GDS with the flow of commit
daa2b2e, on the views of `Lane route 2 <lane_route_2.rst>`__, before that
lane's ECO. Against `Top route <top_route.rst>`__ it changes the wire
estimates and slew bound as in the lane, adds setup repair at global route
with a margin of 0.2 ns and slew repair with a margin of 25%, and retunes the
trunk: the top's registers are aimed at a mean of 4.6 ns and each lane's
latest register at 4.7 ns by its view, so that late arrivals stay under
5.1 ns once derated (see `Flat timing, routed views <flat_timing.rst>`__).

The flow's summaries after global route and at the end (the last stage's
first line still named the old extraction, and is corrected for the next
run):

.. code-block:: text

   global route: usage 11.77%, overflow 0 (horizontal 0, vertical 0)
   hold at fast after repair, global-route parasitics: WNS 0.101 ns, TNS 0.000 ns

   setup at slow, test ports held: WNS 0.560 ns, TNS 0.000 ns
   hold at slow, test ports held: WNS 0.120 ns, TNS 0.000 ns
   hold at fast, test ports held: WNS 0.046 ns, TNS 0.000 ns
   own cells: 14451, 221380 um2 without fill; memories 249079 um2
   utilization outside the lanes: 22.5% of 2090829 um2
   router violations: 0
   antenna violations: 0 nets

With the test ports free, setup at slow is -2.138 ns on the scan-enable and
test-mode paths, which only shift mode uses, with its 40 ns period.

Clock insertion at the slow corner, midpoint arrivals:

==============================  =====  =====  =====
Pins                            Min    Mean   Max
==============================  =====  =====  =====
Top registers (1,243)           4.377  4.551  4.699
Memory clock pins (3)           4.103  4.154  4.226
Lane clock pins (4)             2.131  2.162  2.224
Lanes' registers, by the views  3.853  4.270  4.717
==============================  =====  =====  =====

Sign-off preview
----------------

``signoff run --only slack,electrical,clocks,parasitics,sdc,exceptions,equiv``
on this layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   OPEN  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_coef_mem.u_macro/A_ADDR[0] 0.6099 ns (at most 0.5952)
           fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_clock_tap_flops_0_out/X 16 (at most 8), clkbuf_0_u_field_seq.slot_clock/X 16 (at most 8)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        42 of 43 items passed
           fail pending/setup/*: nothing fails under the pending row aw_top:slack:setup/*: remove the row
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.33 setup_slack_ns=0.56009 hold_slack_ns=0.046315

Setup and hold now pass at the top: the fit's y multiplier, 0.352 ns short in
the first route, is repaired at global route. The only slack failure is the
stale pending row, since removed. The top's tree stage now splits the two
wide clock roots, and its route repairs slew with a margin of 40%.
