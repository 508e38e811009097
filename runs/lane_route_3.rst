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
