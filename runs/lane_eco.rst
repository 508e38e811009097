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
