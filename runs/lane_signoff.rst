Lane sign-off
=============

The sign-off command ran on the routed lane of `Lane route <lane_route.rst>`__
with ``signoff/aw_lane.toml`` and 7 jobs. It does not pass. The run's process
ended with its session before DRC finished, so it wrote no verdict. Its
results as logged:

===================================================  ==========================
Checks                                               Result
===================================================  ==========================
lock, design, size, structure, crossings, antenna,   pass
equiv, rtl, placement, grid, routing, macros,
corners, sdc, constrained, exceptions
bench, coverage, mutants, gatesim, power, ir         not built
Setup and hold, slew, capacitance, fanout,           fail, below
parasitics
LVS                                                  pass, 10 of 10 items
DRC                                                  not finished in this pass
===================================================  ==========================

The functional checks did not build because ``signoff/aw_lane.toml`` listed
only the lane's own banks as macros, while the bench runs the whole top with
its two single-port memories. Both are now listed as macros, after this run.
Without the power check the lane has no activity for its IR-drop analysis,
so static IR drop is not measured either.

Timing
------

The worst setup path at the slow corner in func is the one that the flow
reports, 0.79 ns worse with sign-off's parasitics and derates:

.. code-block:: text

   Startpoint: u_lane_seq.row_count[3]$_DFFE_PN0P_
   Endpoint: u_lane_seq.row_slot[3]$_DFFE_PN1P_
                                          -1.8589   slack (VIOLATED)

172 endpoints fail, all in the control logic of ``u_lane_seq`` that
placement put in the odd bank band. Their nets detour round a bank, about
1.2 ns more than the global router estimated. The removal check from rst_n
into ``u_reset_sync.meta`` fails by 0.041 ns.

Electrical checks:

=============================  ==========================================
Check                          Result
=============================  ==========================================
Slew, slow                     82 pins, worst 3.2 ns against 2.507 ns
Slew, typ                      18 bank A_DIN pins, 0.63 ns against 0.476 ns
Capacitance                    6 pins, worst 467.5 fF against 300 fF
Fanout                         16 against 8, on two gated-clock root nets
Clock slew, typ                164 ps against 150 ps, on one pin
=============================  ==========================================

The parasitics check found 200 of 45,544 nets only partly annotated. These
are the nets of the port diodes, whose instance names carried brackets. route.tcl now names the diodes without
brackets, which takes effect on the next route.

Second run of the remaining checks
----------------------------------

After the macro entries were added, the checks that had not built or had not
finished were run on their own (``--only drc,bench,coverage,gatesim,power,ir``)
on the same layout. The bench passed (4 of 4 items, the lane tested in each of
the four places of the top's bench) and coverage passed. Gate simulation,
power, IR drop and DRC had not finished when this record was written.

The first run's DRC had finished its main deck before it stopped: the front-
and back-end rules of the tiled run reported no marker, and so did the first
two of the six groups of extra rules. The other four groups were not run to
the end.

Next
----

- Keep ``u_lane_seq`` out of the bank bands and repair setup on extracted
  parasitics.
- Repair the slew, capacitance and fanout misses, and the removal check of
  the reset synchronizer.
- Run sign-off again with the top's memories listed, so that bench,
  coverage, mutants, gate simulation, power and IR drop run.
- Let DRC and LVS finish.

The open misses are listed in ``signoff/pending``.

Whole run on the same layout
----------------------------

The command then ran whole on the same layout (5 jobs, 99 minutes), with the
top's memories listed. It ended ``SIGNOFF FAIL``. The flow's constraints and
the lane's sign-off configuration were edited while it ran, for the next
route, so three of its failures belong to that mix and not to the layout:
the sdc check read a minimum delay of 0.2 ns on rst_n against a
configuration loaded with 0.0 ns, the exceptions check read line numbers that
had moved, and the DRC check failed only because the pending list still held
a DRC row under which nothing failed.

===================================================  ==========================
Checks                                               Result
===================================================  ==========================
lock, design, size, structure, bench, placement,     pass
equiv, antenna, crossings, coverage, grid, macros,
lvs (10 of 10), routing, corners, constrained, rtl
drc: main deck and all six groups of extra rules     no marker
slack                                                setup -1.859 ns, removal
                                                     -0.041 ns (as above)
electrical, clocks, parasitics                       as above
gatesim                                              fail from random start 3
power, ir                                            fail: the SPEF's diode
                                                     names do not match
mutants                                              25 of 30 caught
sdc, exceptions                                      fail, see above
===================================================  ==========================

The gate simulation of the lane's netlists failed from the third random start
on both the synthesized and the routed netlist:

.. code-block:: text

   fail synth/test=workload: fails from seed3: BENCH FAIL, after: [25] MISMATCH rin_ready 1 at field 0's first beat before its mark set and row count were given

Its cause was not found in this pass. The DRC result, no marker from the main
deck or the extra rules, holds for this GDS only.

Whole run after the ECO
-----------------------

The command ran whole on the lane after its ECO (`Lane post-route ECO
<lane_eco.rst>`__), with the top's reset fix in the RTL and with the kit's
extra rules left out, in 21 minutes on 5 jobs. It ended ``SIGNOFF FAIL``,
only because the pending rows for the new slack misses were added while the
run was past its slack check, and because its ``--record`` met the record row.
A second run with the same layout and the corrected list follows.

===================================================  ==========================
Checks                                               Result
===================================================  ==========================
lock, design, size, structure, placement, antenna,   pass
crossings, equiv, bench, grid, parasitics, corners,
coverage, macros, gatesim, constrained, exceptions,
sdc, lvs (10 of 10), routing, power, rtl, ir
drc, main deck                                       pass, no marker
slack                                                setup -0.178 ns slow
                                                     (14 endpoints), hold
                                                     -0.148 ns fast (40),
                                                     removal -0.065 ns fast
electrical                                           slew on 5 bank pins at
                                                     slow, 1 at typ
clocks                                               slew 301 ps at typ on 11
                                                     pins
mutants                                              25 of 30 caught
===================================================  ==========================

The equivalence check now passes, with bank row 0 on the free clock, and so
does the gate simulation from every start, with the top's clock gates open in
reset. The power check gives 23.64 mW for the lane in the workload run. The
timing and slew misses come from the ECO, as its record explains.

The second run on the same layout, with the pending list corrected before it
started, ended ``SIGNOFF OPEN`` in 21 minutes: 25 checks pass, and mutants,
slack, clocks and electrical are open with the figures above. Its record
check passed all 19 figures against those that the first run wrote to
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF OPEN aw_lane (not signed off): 25 passed; open: mutants, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults

Whole run on lane route 3
-------------------------

A whole run with ``--record`` on `Lane route 3 <lane_route_3.rst>`__, with
the mutant bench changes of this pass and the pending list corrected before it
started, ended ``SIGNOFF OPEN`` in 25 minutes:

===================================================  ==========================
Check                                                Result
===================================================  ==========================
lock, design, size, structure, crossings, equiv,     pass
bench, parasitics, electrical, corners, antenna,
power, placement, coverage, routing, gatesim (16 of
16), exceptions, constrained, sdc, lvs (10 of 10),
grid, drc (main deck, no marker)
mutants                                              pass, 28 of 30 (93%),
                                                     control 20 of 20
slack                                                setup -0.017 ns slow (1
                                                     endpoint), hold -0.091 ns
                                                     fast (15), -0.086 ns slow
                                                     (3), -0.079 ns typ (5);
                                                     removal pass
clocks                                               slew 334 ps at typ on 19
                                                     pins (skew 0.607 ns)
===================================================  ==========================

Equivalence passes with both bank rows on the free clock, and the bank pins'
slew passes at every corner. The power check gives 23.56 mW for the lane in
the workload run, and the IR drop 0.10%.

.. code-block:: text

   SIGNOFF OPEN aw_lane (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, goals, faults, record

Whole run on lane route 4
-------------------------

The command ran whole (4 jobs, ``--record``) on `Lane route 4
<lane_route_4.rst>`__, from a snapshot of the commit that updated the pending
list, and took 32 minutes while the top was being routed beside it. Every
check passes, and the lane is signed off:

.. code-block:: text

   SIGNOFF PASS aw_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Setup slack                    +0.269 ns
Hold slack                     +0.047 ns
Clock slew                     84 ps (limit 150 ps at typ)
Clock skew, port skew          0.399 ns, 0.133 ns
Clock latency                  2.112 ns
Mutants                        28 of 30 (93.3%), control 100%
Power, IR drop                 23.50 mW, 0.069% (0.83 mV)
Die area                       1,902,640 um2 (limit 1,920,000 um2)
Bench latency                  847 cycles, spread 0
=============================  ==============================================

The DRC ran the main deck only (the extra rules stay off, as the
configuration says), with no marker, and LVS passed 10 of 10 items. The
figures are in ``runs/signoff.csv``. A later DRC run with the extra rules on
the same GDS, as rebuilt at a84b41d, found no marker either (`The kit's extra
DRC rules <extra_drc.rst>`__).

Whole run from make signoff
---------------------------

``make signoff`` from a clean checkout of commit 9429407 rebuilt the lane
from an empty build folder in 47 minutes. Every stage gave the figures of
lane route 4, and the ECO stage again passed it through unchanged. The
sign-off run (7 jobs, ``--record``, 13 minutes beside the top's build) passes
every check with the same figures as the run above:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 746 s
   SIGNOFF PASS aw_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

This report is the one that the top's levels check read in the same run.

``make signoff`` from clean checkouts of commits af21010, e22b76e and a84b41d
rebuilt the same lane and gave the same recorded figures. In the run at
a84b41d (6 jobs, beside the top's build) the lane passes again:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 1016 s
   SIGNOFF PASS aw_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run at ab5899d (6 jobs, beside the top's build) rebuilt the same lane
again, its ``--record`` left the recorded figures unchanged, and the lane
passes with the lock comparison:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1229 s
   PASS  mutants      2 of 2 items passed, 1322 s
   SIGNOFF PASS aw_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run at e3b2d59 (3 jobs, beside the top's build of top route 8) read the
lane built at the start of the same session from the same lane files, its
``--record`` left the lane's recorded figures unchanged, and the lane passes
with the lock comparison:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 830 s
   SIGNOFF PASS aw_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
