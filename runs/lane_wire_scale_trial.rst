Lane wire-scale trial
=====================

The lane's first route passed setup at global route (+0.175 ns) and missed it
by 1.859 ns at sign-off. The flows had estimated every wire with the
platform's layer values at both corners, while sign-off scales the extracted
capacitance by 1.12 at the slow corner and 0.88 at the fast one. On the worst
net, a ``nand4_1`` driving a wire round a bank, global routing had estimated
88 fF and extraction gave 140 fF, 1.59 times as much.

This trial scaled the capacitance of every layer by 1.40 at the slow corner
(1.12 for sign-off, times 1.25 for the estimate) and by 0.88 at the fast one,
in ``flow/common/constraints.tcl``, and repaired setup at global route with a
margin of 0.3 ns.

Result
------

Placement and the clock tree came within 0.01 ns of setup on placement
estimates, but setup at global route started at -1.438 ns on 2,830 endpoints
and stalled:

.. code-block:: text

   Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |  Viol
   0*     |       0 |       0 |        0 | ... |   -1.438 |     -118.1 |   2830
   final  |       1 |    1347 |      724 | ... |   -0.538 |      -24.3 |   1253
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Chained rebuffer cells: 137
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*)
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

Removing the rebuffer strings while global routes existed crashed the router.
A second run with a margin of 0.1 ns and without the removal stalled at
-0.565 ns after 3,700 iterations and was stopped.

Correlation
-----------

To find the right scale, the first route's clock-tree database was routed
globally again and timed with the platform's values, and the same nets were
read from its nominal extraction. Nets common to both samples (70, one net in
fifteen):

==========================  ======  ====================
Global-route wire cap       Nets    Extracted / estimate
==========================  ======  ====================
under 5 fF                  48      0.44 (median)
5 to 20 fF                  18      0.70 (median)
20 to 50 fF                 2       0.96 (median)
50 to 100 fF                2       1.31 (median), 1.71
All sampled nets                    0.86 (total)
==========================  ======  ====================

The estimate is high on most nets and low only on long nets that detour
round a bank, such as the critical one. A scale of 1.40 taxed every net for
the sake of a few, which is why repair stalled.

Decision
--------

The slow corner's scale is back to sign-off's 1.12 (0.88 at fast), and every
slew in the flows is bounded at 1.0 ns, against 2.5 ns in the slow library,
so that a weak gate on a long wire is buffered or sized up whatever the
estimate. Setup at global route is repaired with a margin of 0.1 ns, and
rebuffer strings are no longer removed there.

The sample is small, and it was drawn by net order in two netlists that differ
after repair, so only 70 nets matched. It was not repeated on a larger sample.
