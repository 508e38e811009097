Lane ECO, patch path with a full route
======================================

The patch path was later changed to keep the global routes, which cost 7 ps
of setup in place of 162 (`Lane ECO, patch path on the kept global routes
<lane_eco_guides.rst>`__). This record describes the earlier path.

The ECO stage passes a clean lane through, but its patch path stopped with
DRT-1010 whenever the lane needed a patch. Its incremental detailed route kept
every untouched wire, and the router rejected its own patches where those
wires meet the banks' Metal2 pins, which lie on 164 different offsets from
the track grid (`Lane route 4 <lane_route_4.rst>`__, section ECO stage):

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(601.255, 140.62) end=(601.44, 141.12), layer Metal2 on net net175

Two earlier attempts failed. Moving the banks cannot put all pin shapes on
tracks, and dropping the wires of the 1,692 nets on bank pins and ports left
them without global routes (348,868 violations).

Fix
---

The patch path in ``flow/aw_lane/eco.tcl`` now keeps no wire. After the
edits and their legalization it ends the incremental global route, drops the
wire of every signal net, runs a full global route with the route stage's
layer adjustments, repairs antennas on it, and routes the whole lane in
detail. The edits themselves are unchanged, and the stage then extracts and
times the result as before. ``ECO_HOLD_TARGET`` raises the hold target above
zero so that the path can be tried on a clean lane.

Trial
-----

The stage ran on a copy of the lane that ``make signoff`` rebuilt at commit
9429407 (lane route 4), with ``ECO_HOLD_TARGET=0.06`` and 4 threads. It put
6 delay cells on the shortest hold paths at fast, and routed every net anew
in 48 minutes with no DRT-1010:

.. code-block:: text

   ECO needed for: hold at fast 0.047 ns
   Cells added 6, removed 0, resized 0, moved 0
   Wires dropped 44603
   Total          1109686        336031           30.28%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.

==========================  ===========  ===========
Flow's figure               6_final      7_eco
==========================  ===========  ===========
Setup WNS at slow           +0.208 ns    +0.068 ns
Hold WNS at slow            +0.201 ns    +0.218 ns
Setup WNS at fast           +2.272 ns    +2.271 ns
Hold WNS at fast            +0.047 ns    +0.057 ns
Slew, load, fanout misses   0, 0, 0      0, 0, 0
Router violations           0            0
Antenna violations          0            0
==========================  ===========  ===========

Sign-off's timing and layout checks then ran on the patched copy
(``--only slack,electrical,routing,antenna,equiv,parasitics,clocks,corners``,
with ``-D lane`` at the copy) and all eight pass:

.. code-block:: text

   figures: wire_length_um=2.4304e+06 period_ns=8.33 setup_slack_ns=0.10747 hold_slack_ns=0.056514
   SIGNOFF PARTIAL aw_lane (not signed off): 8 passed

Weaknesses
----------

Every net is routed again, so a patch of a few cells moves slack everywhere:
setup at slow fell from +0.269 to +0.107 ns in sign-off's figures, though no
path touched by the patch was near its limit. The stage times the result
and reports it, but nothing stops it from accepting a route that is worse
than the one it started from. The full route takes about as long as the route
stage. The lanes of the released design need no patch, and the stage passes
them through unchanged.

DRC and LVS of the patched copy
-------------------------------

A GDS of the patched copy was later streamed as the lane's GDS stage streams
it (``make lane-gds-stream LANE_BUILD=`` the copy's folder), and sign-off's
DRC and LVS ran on it (``--only drc,lvs``, 4 jobs, with ``-D lane`` at the
copy). Both pass:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 833 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed, 1099 s
   SIGNOFF PARTIAL aw_lane (not signed off): 2 passed

So the patch path gives a layout that passes the main deck and LVS as well as
the timing and layout checks above. The kit's extra rules and density were
not checked on it, as on the released lane. The patched copy was not put
through a whole sign-off run, and the top was not built on it.
