Release runs
============

``signoff run --release`` holds a level to the release bars: every check
runs, nothing may stand open in the pending list, and the mutant check counts
the design's own testbench alone. Each level was run from a snapshot of the
commit named below, on the same databases as its whole run.

Release 1.2
-----------

Release 1.2 changes no design or flow file against release 1.1: its
floorplan check reads the pending list. Both release runs ran in the clean
checkout of commit ab5899d, on the databases that its own ``make signoff``
had just built and the figures that it had recorded, the lane with 4 jobs
beside the top's sign-off and the top with 6 jobs beside ``make handoff``.

The lane's run passes all 30 checks in 33 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1864 s
   PASS  mutants      2 of 2 items passed, 1972 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aw_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's run fails on mutants alone, as at releases 1.0 and 1.1, with the
same draw and the same 25 of 30 caught by the design's own bench, and every
other check passes:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1429 s
   FAIL  mutants      1 of 2 items passed, 1534 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL aw_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The top is therefore still not signed off at the release bars.

Release 1.1
-----------

Release 1.1 adds the diodes beside the top's memory inputs
(`Top route 7 <top_route_7.rst>`__). Both release runs ran in the clean
checkout of commit a84b41d, on the databases that its own ``make signoff``
had just built and the figures that it had recorded, the top with 6 jobs and
the lane with 4, side by side.

The lane's run passes all 30 checks in 21 minutes. The lane is the one of
release 1.0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 1231 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aw_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's run fails on mutants alone, as at release 1.0, and every other
check passes, DRC (main deck, no marker), LVS (12 of 12) and the levels
check on the lane's passing run included:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1062 s
   FAIL  mutants      1 of 2 items passed, 1190 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL aw_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The draw and its five survivors are those of release 1.0 below, since the
RTL and the bench are unchanged. The top is therefore still not signed off at
the release bars.

Lane, release 1.0
-----------------

The lane's release run was repeated in the clean checkout of commit e22b76e,
on the databases that its own ``make signoff`` had just built and the figures
that it had recorded (4 jobs). It passes all 30 checks, with the figures of
the runs below:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aw_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults


The lane's release run at commit dcdaed9 (4 jobs, 23 minutes) read the
databases that ``make signoff`` had built from a clean checkout of commit
9429407, and the figures that its sign-off run had recorded. The rebuilt lane
equals `Lane route 4 <lane_route_4.rst>`__. The commit adds only the bench's
1 ns reset pulse to the one that built it (see `Mutants by the design's own
bench <mutants_release.rst>`__). Every check passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1369 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aw_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own bench catches 27 of 30 mutants (90%) and all 20 in control logic.
The survivors are the two of the earlier run and ``u_feedthrough.e_wout_sof``
left without reset, which the next station takes only with its valid. The
kit's extra DRC rules were not run, as a release leaves them out above 10,000
cells.

Top, release 1.0
----------------

The top's release run was repeated in the clean checkout of commit e22b76e,
on the databases that its own ``make signoff`` had just built (8 jobs), with
the same outcome as the run below:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL aw_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults


The top's release run at commit dcdaed9 (6 jobs, 26 minutes) read the same
databases of ``make signoff`` at 9429407 (top route 6 on lane route 4), the
figures that its sign-off run had recorded, and the lane's passing report from
the same run. It fails on mutants alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1244 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL aw_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

Every other check passes at the release bars, DRC (main deck, no marker) and
LVS (12 of 12) included. The design's own bench catches 25 of 30 mutants of
the default draw, one short of the bar of 26, and all 20 in control logic.
The survivors are the five that `Mutants by the design's own bench
<mutants_release.rst>`__ discusses: an inverted clock on one output row
buffer register of lane 2 (9), lane 1's read-data register of bank 3 loading
in every cycle (18), lane 1's reset synchronizer left without reset (21), the
coefficient memory reading on a write (24) and lane 3 writing its even-row
banks in every station cycle (30). None of them changes a port in any run
that the specification allows, and the RTL was not changed for them. The top
is therefore not released at the release bars, although its whole sign-off
run passes.

Lane, earlier
-------------

The lane's release run on `Lane route 4 <lane_route_4.rst>`__ (3 jobs, 41
minutes, at the commit that recorded the lane's whole run in
``runs/signoff.csv``) passes every check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2453 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS aw_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own bench catches 27 of 30 mutants. The two survivors that the command
names are ``u_lane_seq.start`` held at 0 in the logic of
``u_lane_seq.egress_start`` and a coefficient index compare held at 1 in
``u_row_coef.received``, both discussed in `Mutants by the design's own bench
<mutants_release.rst>`__.

An earlier release run of the lane, from a snapshot taken before the whole
run's figures were committed, compared its figures with those of lane route 3
and failed only its record check (setup slack +0.269 ns against a recorded
-0.017 ns, and the wire length and excepted endpoints). Every other check
passed there too.
