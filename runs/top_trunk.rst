Top clock trunk
===============

The top's clock tree ran on its placement of the routed lane's views, with
the top flow of commit 2a57a71. It builds a trunk from the clk pin to each
lane's clk pin and to the top's own registers, so that every register of the
block is clocked close to 5 ns at the slow corner.

The flow's arrival report after the clock tree, at slow:

.. code-block:: text

   clk     slow flops      1243 pins  min 4.692  mean 4.793  max 4.883  spread 0.190
   clk     slow ports       200 pins  min 4.702  mean 4.746  max 4.822  spread 0.120
   clk     slow memories      3 pins  min 4.263  mean 4.306  max 4.385  spread 0.121
   clk     slow lane_pins     4 pins  min 2.363  mean 2.387  max 2.401  spread 0.038
   clk     slow lane_flops    8 pins  min 3.814  mean 4.429  max 5.034  spread 1.220
   lane insertion from its views: slow 1.451 to 2.633 ns, fast 0.668 to 1.312 ns

and its summary:

.. code-block:: text

   setup at slow: WNS -2.317 ns, TNS -975.470 ns
   hold at slow: WNS 0.103 ns, TNS 0.000 ns
   hold at fast: WNS 0.052 ns, TNS 0.000 ns
   clock tree: 843 buffers, 20681 um2
   hold buffers: 568, 9275 um2, 4.51% of the cell area of 205553 um2

Diagnosis
---------

The trunk does what the plan asks. The lanes' clk pins are reached at about
2.39 ns, and the lanes' own trees, 1.45 to 2.63 ns in their timing views, put
the lane registers at 3.81 to 5.03 ns. The top's flops and port registers sit
at 4.69 to 4.88 ns, and the three memories 0.5 ns earlier. Nothing exceeds
the specification's 5.1 ns. The spread inside the lanes (1.22 ns) is the
lane tree's own spread plus the difference between the lanes' trunk
branches, and it is not a port-register figure, because the lanes' port
registers lie within 0.152 ns of their mean.

The setup miss is in a constraint, not in the tree. The worst paths start at
the rst_n port and are timed by a maximum-delay exception of 8.33 ns:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_egress.wout_sof$_DFF_PN0_
   Path Group: path delay
                               3.300    8.314 ^ input external delay
                               8.330    8.330   max_delay
                              -2.317   slack (VIOLATED)

The input delay of 3.3 ns is added to the propagated clock at the port
(about 5.0 ns), while the exception's required time counts no clock, so the
insertion is charged on the launch side only. With the test ports free the
reset bypass that test_mode selects carries rst_n to every reset pin, which
gives the large TNS. The exception must be rewritten so that both ends count
the same clock, and that is the next change to the constraints.

==================================  ================  ==================
Figure                              Placement, ideal  Clock tree
==================================  ================  ==================
Top flops, slow                     0 ns              4.692 to 4.883 ns
Lane clk pins, slow                 0 ns              2.363 to 2.401 ns
Setup WNS, slow, as the flow times  -0.959 ns         -2.317 ns
Hold WNS, slow / fast               not run           +0.103 / +0.052 ns
Hold buffers                        none              568 (4.51%)
==================================  ================  ==================

The project's hold-buffer check gives 4.25% on this database.

Not checked
-----------

The lane figures come from the lane's timing views, not from a flat run. The
flat timing script has not yet been run on the routed views.
