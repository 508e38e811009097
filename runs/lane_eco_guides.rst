Lane ECO, patch path on the kept global routes
==============================================

The lane's patch path dropped every signal wire and ran a new global route
before the detailed route, because kept wires at the banks' off-grid pins
stop an incremental detailed route with DRT-1010 (`Lane ECO, patch path with
a full route <lane_eco_reroute.rst>`__). A patch of 6 delay cells then cost
0.16 ns of setup at slow in sign-off's figures, on paths that the patch did
not touch, because the new global route moved nets all over the lane.

Fix
---

The patch path in ``flow/aw_lane/eco.tcl`` still drops every signal wire,
but no longer routes the lane globally again. The incremental global route
gives the changed nets new guides, every other net keeps the guides of the
route stage, and the detailed route follows them. The edits, the antenna
repair, the fill and the timing at the end are unchanged.

Trial
-----

The changed stage ran on a copy of the lane of ``make signoff`` at commit
a84b41d (lane route 4), with ``ECO_HOLD_TARGET=0.06``, 6 threads and a
scratch copy of the script that differs from the committed one only in
comments. It put the same 6 delay cells on the same endpoints as the trial
with the full route, and took 43 minutes, 22 of them in the first detailed
route:

.. code-block:: text

   ECO needed for: hold at fast 0.047 ns
   Cells added 6, removed 0, resized 0, moved 0
   Nets touched 12
   Wires dropped 44603
   [INFO GRT-0015] Inserted 122 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO ANT-0002] Found 0 net violations.

The antenna repair on the kept guides put in 122 diodes before the detailed
route and 6 after it, against 15 in the trial with the full route. Its
estimate from the guides is coarser than from a fresh global route.

==========================  ===========  ==============  ==============
Flow's figure               6_final      full route      kept guides
==========================  ===========  ==============  ==============
Setup WNS at slow           +0.208 ns    +0.068 ns       +0.199 ns
Hold WNS at slow            +0.201 ns    +0.218 ns       +0.240 ns
Setup WNS at fast           +2.272 ns    +2.271 ns       +2.311 ns
Hold WNS at fast            +0.047 ns    +0.057 ns       +0.054 ns
Slew, load, fanout misses   0, 0, 0      0, 0, 0         0, 0, 0
Router violations           0            0               0
Antenna violations          0            0               0
==========================  ===========  ==============  ==============

Sign-off's timing and layout checks ran on the patched copy (``--only
slack,electrical,routing,antenna,equiv,parasitics,clocks,corners`` with ``-D
lane`` at the copy, 4 jobs), and DRC and LVS in a second run (``--only
drc,lvs``, 3 jobs). All pass:

.. code-block:: text

   figures: wire_length_um=2.4357e+06 period_ns=8.33 setup_slack_ns=0.26244 hold_slack_ns=0.054471
   SIGNOFF PARTIAL aw_lane (not signed off): 8 passed
   PASS  drc          3 of 3 items passed, 933 s
   PASS  lvs          10 of 10 items passed, 978 s

=======================  ==============  ==============  ==============
Sign-off's figure        lane route 4    full route      kept guides
=======================  ==============  ==============  ==============
Setup slack at slow      +0.269 ns       +0.107 ns       +0.262 ns
Hold slack               +0.047 ns       +0.057 ns       +0.054 ns
Signal wire length       2,431,900 um    2,430,400 um    2,435,700 um
=======================  ==============  ==============  ==============

The figures of lane route 4 are those of its whole sign-off run in
``make signoff`` at a84b41d.

After the change, ``make lane-eco`` ran again on that run's lane, which needs
no patch, and passed it through with ``7_eco.odb``, ``7_eco.def`` and
``7_eco.v`` unchanged byte for byte, so no later stage ran again.

Guard on the patched lane
-------------------------

The stage accepted any patched lane, and only its summary showed a miss that
the patch left. It now ends with an error when the patched lane still misses
a target on the scaled extraction: setup below zero or hold below the hold
target at either corner, a slew, capacitance or fanout miss, a router
violation or an antenna violation. Its database stays in the build folder for
inspection, and no later stage runs.

The committed stage ran twice more on fresh copies of the same lane, side by
side with 6 threads each, in 38 minutes. With ``ECO_HOLD_TARGET=0.06`` it
repeated the trial above figure for figure and failed, since the delay cells
that it puts only in front of endpoints below the target left an endpoint at
0.054 ns:

.. code-block:: text

   hold WNS at fast (ns)           0.047      0.054
   Error: eco.tcl, 343 the patched lane still misses: hold at fast 0.054 ns

With ``ECO_HOLD_TARGET=0.05`` it put 2 delay cells on the two endpoints
below 0.05 ns and 129 diodes, and passed:

.. code-block:: text

   setup WNS at slow (ns)          0.208      0.210
   hold WNS at fast (ns)           0.047      0.051
   cells added 2, removed 0, resized 0, moved 0

After the change ``make lane-eco`` passed the released lane through again
with its outputs unchanged byte for byte.

Not checked
-----------

The whole sign-off run, gate-level simulation and the top on the patched
lane's views were not run, as for the earlier trial, and sign-off was not run
on the copy with the hold target of 0.05 ns. The guard holds the patched lane
to its targets, not to the margins that it started with, so a patch that
leaves setup lower but met is accepted. The kit's extra DRC rules were not
run on the patched copies.
