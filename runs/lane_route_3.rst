Lane route 3
============

This pass rebuilt the lane from its clock tree, to take bank row 0 off the
bilinear stage's gated clock without the post-route move that cost setup and
hold in `Lane post-route ECO <lane_eco.rst>`__.

Bank clock branches
-------------------

The tree stage now hangs each bank row on a branch of its own
(``flow/common/clock_taps.tcl``). A tap is a net of the free-running clock
that drives only clock buffers, fewer than eight. The branch's first buffer
stands beside the tap's driver, so the tap net gains one pin and no wire, and
the branch then runs to the row's pins with a buffer every 250 um at most. The
tap is chosen for the arrival that the branch will give, against 0.7 ns before
the flops' mean.

.. code-block:: text

   Bank clock branch 0: 4 pins on delaynet_38_clk (1.544 ns), 3 buffers, 259 um, estimated 1.904 ns against 1.767 ns
   Bank clock branch 1: 4 pins on clk_regs (1.429 ns), 3 buffers, 301 um, estimated 1.789 ns against 1.767 ns
   Bank clock pin u_line_buf.u_bank_0_0.u_macro/A_CLK on bank_clock_0: 1.925 ns, flops' mean 2.467 ns
   Bank clock pin u_line_buf.u_bank_1_0.u_macro/A_CLK on bank_clock_1: 1.809 ns, flops' mean 2.467 ns

Both branches stay inside their channel between the banks.

Global route
------------

The first run with the branches stopped at global route, where setup was
-0.774 ns after repair (from -1.533 ns on 1,105 endpoints) against -0.227 ns
in lane route 2. Two trials from the same tree, each stopped after global
route, separated the causes:

=================================================  =================  =================
Trial                                              Setup before       Setup after
                                                   repair             repair
=================================================  =================  =================
Lane route 2's route script on the new tree        -1.579 ns (1,128)  -0.778 ns
Setup margin of 0.3 ns in the tree stage's repair  -1.070 ns (531)    -0.526 ns
=================================================  =================  =================

The route settings were not the cause. The worst path,
``u_fwd_diff.u_axis_x.first_difference[1]`` to ``column_whole[43]``, has 0.23
ns of clock skew against it on placement wires and 0.72 ns on global routes.
No vertical layer is free over a bank (Metal4 is blocked and Metal5 runs
horizontally), so every clock or data net that joins the channels to the
logic above the banks detours round the bank column, which placement does not
see. The clk port net reads 0.119 pF on placement wires, 0.300 pF on global
routes and 0.180 pF extracted (lane route 2); ``clknet_1_1_0_clk`` reads
0.038, 0.143 and 0.160 pF. In lane route 2's extracted layout the same path
had 0.15 ns of skew and +0.628 ns of slack.

The flow now repairs setup with a margin of 0.3 ns in the tree stage and
stops ahead of detailed routing below -0.6 ns at global route (was -0.3 ns).

Hold repair at global route
---------------------------

The run that went on to detailed routing with the setup margin ended, on the
flow's own extraction, at -0.412 ns of setup, -0.015 ns of hold at fast and
2,082 hold buffers (4.46% of the cell area). Its worst setup path,
``u_lane_seq.start`` to ``u_window.g_stage[0].field[29]``, carries four
``sg13g2_dlygate4sd3_1`` cells (2.75 ns) that hold repair at global route put
there, against clocks that the global routes read late. Two routes from the
same tree then tried less hold repair there:

=======================================  ==========  ==========  ==========  =============
Hold repair at global route              Setup,      Hold,       Hold,       Hold buffers
                                         slow        slow        fast
=======================================  ==========  ==========  ==========  =============
0.15 ns margin (first routed run)        -0.412 ns   +0.050 ns   -0.015 ns   4.46%
0.05 ns margin, 0.5 ns of setup kept     -0.017 ns   -0.086 ns   -0.091 ns   1.80%
none, delay cells on leftovers only      +0.035 ns   -0.097 ns   -0.154 ns   1.35%
=======================================  ==========  ==========  ==========  =============

All three routed with no overflow, no router violation and no antenna
violation. The second (hold TNS -0.415 ns at fast, against -1.934 ns for the
third) was kept: the flow's route stage now repairs hold with a margin of
0.05 ns and keeps 0.5 ns of setup on every path that gains a buffer. The two
trial routes ran at 7 threads, which the flow now pins for routing and
extraction.

The remaining hold misses at fast are short paths inside the line buffer
(``u_line_buf.g_bank[1].data[14]`` to ``read_done[1]``, -0.091 ns) and into
the window stage, which the ECO stage repairs.

ECO stage
---------

The ECO stage now patches the routed lane in place: sizing for setup on the
extracted parasitics, a delay cell in front of each hold endpoint under
0.03 ns, and incremental global and detailed routing of the changed nets
only, with every other wire kept. A trial of the incremental route on the
first routed run (two delay cells) converged to 0 violations after four
passes (44 minutes at 2 threads). On the final route it made these edits:

.. code-block:: text

   ECO needed for: setup at slow -0.017 ns; hold at slow -0.086 ns; hold at fast -0.091 ns; 22 slew misses; 4 fanout misses
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   Delay cell hold_eco_1 before u_line_buf.read_done[1]$_DFF_PN0_/SCD, hold slack -0.091 ns at fast, setup slack 7.460 ns
   Cells added 39, removed 0, resized 1, moved 0
   [INFO GRT-0009] rerouting 49 nets.

and its detailed route then stopped on wires that it had itself written in
the route stage, where they meet the banks' pins off the track grid:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(351.36, 702.66) end=(351.82, 703.21), layer Metal2 on net net2226
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(400.285, 140.62) end=(399.36, 141.12), layer Metal2 on net net110

Three earlier tries of the same stage stopped sooner, and set its order:
any edit ahead of ``global_route -start_incremental``, even a resize,
crashed the router's net callback (signal 11 in
``GlobalRouter::addDirtyNet``), and with incremental routing started, the
resizer's own slew and hold repair read each changed net from global routes
that did not exist yet (RSZ-0074). The ECO is therefore off by default
(``LANE_ECO_APPLY=0``): the stage passes the routed lane through and writes
what it would mend into its summary. Two trials on the same database dropped more wires. With the nets on the
banks' pins dropped as well, the route stopped with DRT-1010 on the lane's
east ports (``e_rin_data[1]`` at x = 1,399.2 um). With the port nets dropped
too (1,682 wires), and each such net joined again after incremental routing
had started, the global router still rerouted only the 49 nets that the
edits had changed, and the detailed router's first pass ended with 420,958
violations, as in the first ECO pass; it was stopped. The dropped nets get no
new global route that way, so the next try is to route them by name.

The four fanout misses of the flow's own report are antenna diodes on
repaired nets, which sign-off does not count, and the 22 slew misses are
against the flow's own 1.0 ns bound.

.. image:: aw_lane_route.png
   :width: 500
   :alt: Lane route 3, with the bank column in the middle

Clock slew
----------

The lane's sign-off run finds 19 clock pins over 150 ps at the typical
corner, up to 334 ps. Each is a leaf net whose driver and sinks lie on
opposite sides of a bank, so that its wire detours round the bank column:

.. code-block:: text

   Net clknet_3_2_0_u_row_coef.g_axis[0].u_axis.g_load[13].u_gate.gated_clk
    Wire capacitance: 0.255
    clkbuf_3_2_0_u_row_coef.g_axis[0].u_axis.g_load[13].u_gate.gated_clk/X output (sg13g2_buf_16) (515, 856)
    u_row_coef.g_axis[0].u_axis.next_value_step[36]$_DFF_P_/CLK input (sg13g2_sdfrbpq_1) 0.003-0.003 (507, 683)

The driver stands above bank 1_1 (whose top edge is at 840 um) and five of
its six flops in the channel below it. The same holds for
``clknet_3_3_0_clk_regs`` (``u_feedthrough.e_rin_valid``) and a leaf of
``u_row_coef.g_axis[1]`` beside the bank's east end. Placement spreads the row
coefficient unit over both sides of the bank column, and the tree builder
clusters its flops by distance, not by the detour between them.
