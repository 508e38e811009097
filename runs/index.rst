Runs
====

The table lists every physical run of the warper, from the first placements
to routing and sign-off. Placement runs also route globally, for congestion
and for a second setup figure with global-route parasitics, and time setup at
the slow corner with ideal clocks. From the clock tree on, clocks are
propagated and hold is timed at the fast and slow corners. Where a cell holds
two figures, the first is at the run's own stage and the second with
global-route parasitics, unless the cell says otherwise. A figure marked *not
kept* was measured, but its run's logs were overwritten before it was
recorded.

The lane's area includes its four banks. The top's area is its own cells,
without the memories and lanes. The top's runs up to its placement rest on an
abstract and timing views of the placed lane, so their timing figures are
estimates. Its clock tree and route use the routed lane's own views. The
first routes of each level (*Lane route* and *Top route*) extracted one
nominal set of parasitics for both corners, so their fast-corner figures are
estimates. From lane route 2 and top route 2 on, the flows scale the
extraction by corner as sign-off does. The DRC column gives the router's violations for flow runs and
the main deck's markers for sign-off runs. The kit's extra DRC rules were
left out of every whole sign-off run, and ran in DRC runs of their own.

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 16 14 6 8 6 14 10

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - Lane synthesis
     - aw_lane
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 461,378 um2, 30,549 cells without buffers
     - none
   * - Lane placement 1
     - aw_lane
     - placement
     - -1.935 ns (-0.482 ns between registers)
     - not kept
     - not run
     - 0
     - not run
     - not kept
     - `Lane placement 1 <lane_placement_1.rst>`__
   * - Lane placement 2
     - aw_lane
     - placement
     - -0.649 ns, -2.130 ns
     - -24.05 ns (106 endpoints)
     - not run
     - 0
     - not run
     - 996,606 um2 (54.2%)
     - `Lane placement 2 <lane_placement_2.rst>`__
   * - Lane region trial
     - aw_lane
     - placement
     - -7.08 ns at global route
     - not kept
     - not run
     - 137
     - not run
     - not kept
     - `Lane region trial <lane_region_trial.rst>`__
   * - Lane placement 3, RTL timing pass
     - aw_lane
     - placement
     - +0.035 ns, -1.157 ns
     - 0 ns
     - -0.178 ns (fast, ideal clock)
     - 0
     - not run
     - 1,005,299 um2 (53.6%)
     - `Lane placement 3 <lane_placement_3.rst>`__
   * - Lane clock tree
     - aw_lane
     - clock tree
     - +0.024 ns, +0.175 ns
     - 0 ns
     - +0.114 ns slow, +0.080 ns fast
     - 0
     - not run
     - 716,405 um2, 360 hold buffers
     - `Lane route <lane_route.rst>`__
   * - Lane route and final
     - aw_lane
     - routing, extraction, GDS, LEF, Liberty
     - -1.073 ns slow, +1.977 ns fast (extracted)
     - -23.3 ns
     - -0.084 ns slow, -0.038 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 745,550 um2 (60.3%), 45,782 cells
     - `Lane route <lane_route.rst>`__
   * - Lane sign-off
     - aw_lane
     - sign-off, LVS pass, DRC main deck 0 markers, extra rules not finished
     - -1.859 ns (func, slow, 172 endpoints)
     - not kept
     - -0.041 ns (removal, rst_n)
     - not run
     - not finished in this pass
     - as lane route
     - `Lane sign-off <lane_signoff.rst>`__
   * - Lane post-route ECO
     - aw_lane
     - repair done, detailed routing stopped (DRT-1010)
     - -0.699 ns (repair estimate, unrouted), from -1.859 ns
     - not run
     - +0.053 ns slow (estimate)
     - not run
     - not reached
     - 21 cells added, 40 resized
     - `Lane ECO <lane_eco.rst>`__
   * - Top synthesis
     - aw_top
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 131,335 um2, 8,394 cells without buffers
     - none
   * - Top band trial, 16 rows
     - aw_top
     - placement
     - -11.3 ns at global route
     - not kept
     - not run
     - 1,232
     - not run
     - not kept
     - `Top band trial <top_band_trial.rst>`__
   * - Top band trial, 24 rows
     - aw_top
     - placement
     - -0.111 ns, -1.949 ns (test ports free)
     - -1.855 ns, -27.397 ns
     - not run
     - 0
     - not run
     - 172,918 um2 (21.6%)
     - `Top band trial <top_band_trial.rst>`__
   * - Top band trial, 32 rows
     - aw_top
     - placement
     - -0.793 ns, -0.474 ns (test ports free)
     - -19.553 ns, -10.207 ns
     - not run
     - 0
     - not run
     - 172,203 um2 (19.8%)
     - `Top band trial <top_band_trial.rst>`__
   * - Top placement
     - aw_top
     - placement
     - +0.495 ns, +0.699 ns (func, test ports at 0)
     - 0 ns
     - not run
     - 0
     - not run
     - 172,201 um2 (19.8%)
     - `Top placement <top_placement.rst>`__
   * - Top clock tree
     - aw_top
     - clock tree
     - -2.317 ns, -2.243 ns (rst_n exception)
     - -975.5 ns
     - +0.103 ns slow, +0.052 ns fast
     - 0
     - not run
     - 205,553 um2, 843 clock and 568 hold buffers
     - `Top clock trunk <top_trunk.rst>`__
   * - Top route and final
     - aw_top
     - routing, extraction, GDS
     - -0.960 ns test ports held, -2.279 ns free (extracted)
     - -4.337 ns held, -1,002.2 ns free
     - +0.123 ns slow, +0.064 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 212,189 um2 (22.1%), 13,730 cells
     - `Top route <top_route.rst>`__
   * - Top sign-off
     - aw_top
     - sign-off, DRC and LVS not finished
     - -0.352 ns (func, slow, 3 endpoints, after the reset bound fix)
     - -0.67 ns
     - pass
     - not run
     - not finished in this pass
     - as top route
     - `Top sign-off <top_signoff.rst>`__
   * - Lane sign-off, whole run
     - aw_lane
     - sign-off, FAIL (constraints edited during the run), DRC with extra rules 0 markers
     - -1.859 ns (func, slow, 172 endpoints)
     - -84.0 ns
     - -0.041 ns (removal, rst_n)
     - not run
     - 0 markers
     - as lane route
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top sign-off, whole run
     - aw_top
     - sign-off up to LVS, stopped in DRC after two hours
     - -0.352 ns (func, slow, 3 endpoints)
     - -0.67 ns
     - pass
     - not run
     - not finished
     - as top route
     - `Top sign-off <top_signoff.rst>`__
   * - Lane wire-scale trial, 1.40 at slow
     - aw_lane
     - global route, stalled in repair, stopped
     - -0.538 ns at global route after repair (from -1.438 ns)
     - -24.3 ns
     - not reached
     - 0
     - not reached
     - not kept
     - `Lane wire-scale trial <lane_wire_scale_trial.rst>`__
   * - Lane route 2
     - aw_lane
     - routing, extraction, GDS, LEF, Liberty
     - -0.004 ns (flow, scan_en path), pass in sign-off
     - -0.008 ns (flow)
     - -0.024 ns slow, -0.058 ns fast (sign-off, 4 endpoints)
     - 0
     - 0 router violations, 0 antenna violations
     - 758,105 um2 (60.9%), 46,521 cells, 4.13% hold buffers
     - `Lane route 2 <lane_route_2.rst>`__
   * - Lane route 2, third run (free-clock tap)
     - aw_lane
     - global route, hold repair stalled, stopped
     - -0.474 ns at global route after repair
     - not kept
     - -0.663 ns at global route (stalled)
     - 0
     - not reached
     - not kept
     - `Lane route 2 <lane_route_2.rst>`__
   * - Top route 2
     - aw_top
     - routing, extraction, GDS, sign-off preview
     - +0.560 ns (test ports held), pass in sign-off
     - 0 ns
     - +0.120 ns slow, +0.046 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 221,380 um2 (22.5%), 14,451 cells
     - `Top route 2 <top_route_2.rst>`__
   * - Lane post-route ECO, second pass
     - aw_lane
     - bank clock move, slew and hold repair, full reroute, GDS, LEF, Liberty
     - -1.795 ns (flow, scan_en path), -0.178 ns in sign-off (14 endpoints)
     - -11.8 ns (flow)
     - -0.080 ns slow, -0.148 ns fast (sign-off)
     - 0
     - 0 router violations, 0 antenna violations
     - 758,831 um2 (sign-off figure)
     - `Lane ECO <lane_eco.rst>`__
   * - Lane sign-off after the ECO
     - aw_lane
     - whole sign-off, OPEN, DRC main deck 0 markers, LVS pass
     - -0.178 ns (func, slow, 14 endpoints)
     - -1.59 ns
     - -0.148 ns fast, removal -0.065 ns
     - not run
     - 0 markers
     - as the ECO
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top sign-off, whole run on route 2
     - aw_top
     - whole sign-off, FAIL on the record row only, DRC main deck 0 markers
     - pass
     - 0 ns
     - pass
     - not run
     - 0 markers
     - as top route 2
     - `Top sign-off <top_signoff.rst>`__
   * - Top route 3
     - aw_top
     - routing, extraction, GDS; sign-off without DRC and mutants
     - +0.175 ns (flow, test ports held), pass in sign-off
     - 0 ns
     - +0.116 ns slow, +0.067 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 221,564 um2 (22.5%), 14,420 cells, 4.64% hold buffers
     - `Top route 3 <top_route_3.rst>`__

   * - Lane route 3, first run
     - aw_lane
     - global route, stopped below the setup limit
     - -0.774 ns at global route after repair (from -1.533 ns)
     - not kept
     - -0.174 ns fast at global route
     - 0
     - not reached
     - not kept
     - `Lane route 3 <lane_route_3.rst>`__
   * - Lane route 3, trials at global route
     - aw_lane
     - global route (two trials: route 2's script, tree setup margin 0.3 ns)
     - -0.778 ns and -0.526 ns after repair
     - -9.0 ns (second trial)
     - +0.108 ns fast (second trial)
     - 0
     - not reached
     - not kept
     - `Lane route 3 <lane_route_3.rst>`__
   * - Lane route 3, hold margin 0.15 ns
     - aw_lane
     - routing, extraction
     - -0.412 ns (flow, extracted)
     - -1.24 ns
     - +0.050 ns slow, -0.015 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 763,503 um2 (61.2%), 4.46% hold buffers
     - `Lane route 3 <lane_route_3.rst>`__
   * - Lane route 3, no hold repair at global route
     - aw_lane
     - routing, extraction (trial)
     - +0.035 ns (flow, extracted)
     - 0 ns
     - -0.097 ns slow, -0.154 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 739,366 um2 (59.9%), 1.35% hold buffers
     - `Lane route 3 <lane_route_3.rst>`__
   * - Lane route 3, hold margin 0.05 ns (final)
     - aw_lane
     - routing, extraction, GDS, LEF, Liberty; ECO stopped (DRT-1010)
     - -0.017 ns (flow, extracted)
     - -0.017 ns
     - -0.086 ns slow, -0.091 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 742,855 um2 (60.1%), 1.80% hold buffers
     - `Lane route 3 <lane_route_3.rst>`__
   * - Lane sign-off, whole run on lane route 3
     - aw_lane
     - whole sign-off, OPEN, DRC main deck 0 markers, LVS pass, mutants 28 of 30
     - -0.017 ns (func, slow, 1 endpoint)
     - -0.017 ns
     - -0.091 ns fast (15 endpoints), removal pass
     - not run
     - 0 markers
     - 742,855 um2 (60.1%)
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top route 4
     - aw_top
     - clock tree, routing, extraction, GDS on lane route 3's views
     - +0.394 ns (flow, test ports held)
     - 0 ns
     - +0.031 ns slow, +0.035 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 221,723 um2 (22.5%), 14,436 cells, 4.63% hold buffers
     - `Top route 4 <top_route_4.rst>`__
   * - Top sign-off, whole run on top route 4
     - aw_top
     - whole sign-off, OPEN (lvs, levels), DRC main deck 0 markers
     - pass
     - 0 ns
     - pass
     - not run
     - 0 markers
     - as top route 4
     - `Top sign-off <top_signoff.rst>`__
   * - Lane placement 4 (banks on the north and south edges)
     - aw_lane
     - placement, clock tree, both judged at global route
     - +0.034 ns, -0.644 ns (ideal clocks); tree +0.290 ns, -0.551 ns
     - 0 ns at placement
     - +0.079 ns fast after the tree
     - 0
     - not run
     - 1,009,741 um2 (53.7%) placed
     - `Lane route 4 <lane_route_4.rst>`__
   * - Lane route 4, first run
     - aw_lane
     - routing, extraction
     - +0.208 ns (flow, extracted, scaled)
     - 0 ns
     - +0.201 ns slow, +0.047 ns fast
     - 0
     - 0 router violations, 0 antenna violations, 2 fanout misses
     - 59.5%, 1.33% hold buffers
     - `Lane route 4 <lane_route_4.rst>`__
   * - Lane sign-off, whole run on lane route 4
     - aw_lane
     - whole sign-off, PASS (29 checks), DRC main deck 0 markers, LVS pass, mutants 28 of 30
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - not run
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top route 5, first run (clk over the coefficient memory)
     - aw_top
     - clock tree, routing, extraction, GDS on lane route 4's views
     - +0.633 ns (flow, test ports held)
     - 0 ns
     - +0.061 ns slow, +0.049 ns fast
     - 0
     - 0 router violations, 0 antenna violations; latest register 5.174 ns
     - 222,349 um2 (21.0%)
     - `Top route 5 <top_route_5.rst>`__
   * - Top route 5 (clk east of the coefficient memory)
     - aw_top
     - floorplan to GDS on lane route 4's views
     - +0.643 ns (flow, test ports held)
     - 0 ns
     - +0.163 ns slow, +0.036 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 223,396 um2 (21.0%), 14,549 cells, 4.12% hold buffers
     - `Top route 5 <top_route_5.rst>`__
   * - Top route 5, third run (repair margins 55% and 35%)
     - aw_top
     - routing, extraction, GDS on lane route 4's views
     - +0.589 ns (flow, test ports held)
     - 0 ns
     - +0.160 ns slow, +0.036 ns fast
     - 0
     - 0 router violations, 0 antenna violations; one memory output at 70 fF against 64 fF
     - 225,220 um2 (21.1%), 14,663 cells
     - `Top route 5 <top_route_5.rst>`__
   * - Top route 6 (load margin 40% at placement)
     - aw_top
     - placement to GDS on lane route 4's views
     - +0.581 ns (flow, test ports held)
     - 0 ns
     - +0.166 ns slow, +0.036 ns fast
     - 0
     - 0 router violations, 0 antenna violations
     - 225,016 um2 (21.1%), 14,655 cells, 4.12% hold buffers
     - `Top route 6 <top_route_6.rst>`__
   * - Top route 7 (a diode beside every memory input)
     - aw_top
     - route to GDS on top route 6's tree and lane route 4's views, antenna check on the merged GDS
     - +0.641 ns (flow, test ports held)
     - 0 ns
     - +0.200 ns slow, +0.072 ns fast
     - 0
     - 0 router violations, 0 antenna violations; antenna check 0 markers (10 on top route 6)
     - 227,156 um2 (21.2%), 14,999 cells
     - `Top route 7 <top_route_7.rst>`__
   * - Lane ECO trial, patch path with a full route (hold target 0.06 ns)
     - aw_lane
     - ECO on a copy of the rebuilt lane, sign-off's timing and layout checks
     - +0.068 ns (flow), +0.107 ns (sign-off)
     - 0 ns
     - +0.057 ns
     - 0
     - 0 router violations, 0 antenna violations; DRC (main deck) and LVS pass
     - 6 delay cells added
     - `Lane ECO, patch path with a full route <lane_eco_reroute.rst>`__
   * - Lane ECO trial, patch path on the kept global routes (hold target 0.06 ns)
     - aw_lane
     - ECO on a copy of the lane of make signoff at a84b41d, sign-off's timing and layout checks
     - +0.199 ns (flow), +0.262 ns (sign-off)
     - 0 ns
     - +0.054 ns
     - 0
     - 0 router violations, 0 antenna violations; DRC (main deck) and LVS pass
     - 6 delay cells and 128 diodes added
     - `Lane ECO, patch path on the kept global routes <lane_eco_guides.rst>`__
   * - Lane ECO trials with the stage's guard (hold targets 0.06 and 0.05 ns)
     - aw_lane
     - ECO on copies of the lane of make signoff at a84b41d; 0.06 ns fails its guard, 0.05 ns passes
     - +0.199 ns and +0.210 ns (flow)
     - 0 ns
     - +0.054 ns and +0.051 ns (fast)
     - 0
     - 0 router violations, 0 antenna violations
     - 6 and 2 delay cells added
     - `Lane ECO, patch path on the kept global routes <lane_eco_guides.rst>`__
   * - Lane DRC with the kit's extra rules (make signoff at a84b41d)
     - aw_lane
     - sign-off's DRC alone, main deck and extra rules, PASS
     - not run
     - not run
     - not run
     - not run
     - 0 markers (862 rules)
     - not run
     - `The kit's extra DRC rules <extra_drc.rst>`__
   * - Top DRC with the kit's extra rules (make signoff at a84b41d)
     - aw_top
     - sign-off's DRC alone, main deck and extra rules, no verdict after 5 hours
     - not run
     - not run
     - not run
     - not run
     - not finished
     - not run
     - `The kit's extra DRC rules <extra_drc.rst>`__
   * - Lane sign-off, make signoff from a clean checkout (9429407)
     - aw_lane
     - rebuilt to GDS, whole sign-off, PASS (29 checks)
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top sign-off, make signoff from a clean checkout (9429407)
     - aw_top
     - rebuilt to GDS on the rebuilt lane, whole sign-off, PASS (30 checks)
     - +0.675 ns
     - 0 ns
     - +0.036 ns
     - 0
     - 0 markers
     - 225,016 um2 (21.1%), 14,655 cells
     - `Top sign-off <top_signoff.rst>`__
   * - Lane release run (dcdaed9)
     - aw_lane
     - release, PASS (30 checks), own bench 27 of 30 mutants
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Release runs <release.rst>`__
   * - Lane release run (e22b76e)
     - aw_lane
     - release, PASS (30 checks), own bench 27 of 30 mutants
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Release runs <release.rst>`__
   * - Top release run (e22b76e)
     - aw_top
     - release, FAIL on mutants alone (own bench 25 of 30 against 26), 30 checks pass
     - +0.675 ns
     - 0 ns
     - +0.036 ns
     - 0
     - 0 markers
     - 225,016 um2 (21.1%), 14,655 cells
     - `Release runs <release.rst>`__
   * - Top release run (dcdaed9)
     - aw_top
     - release, FAIL on mutants alone (own bench 25 of 30 against 26), 30 checks pass
     - +0.675 ns
     - 0 ns
     - +0.036 ns
     - 0
     - 0 markers
     - 225,016 um2 (21.1%), 14,655 cells
     - `Release runs <release.rst>`__
   * - Lane sign-off, make signoff from a clean checkout (a84b41d)
     - aw_lane
     - rebuilt to GDS, whole sign-off, PASS (29 checks)
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top sign-off, make signoff from a clean checkout (a84b41d)
     - aw_top
     - top route 7 rebuilt to GDS on the rebuilt lane, whole sign-off, PASS (30 checks); antenna check 0 markers
     - +0.732 ns
     - 0 ns
     - +0.072 ns
     - 0
     - 0 markers
     - 227,156 um2 (21.2%), 14,999 cells
     - `Top sign-off <top_signoff.rst>`__
   * - Lane release run, release 1.1 (a84b41d)
     - aw_lane
     - release, PASS (30 checks), own bench 27 of 30 mutants
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Release runs <release.rst>`__
   * - Top release run, release 1.1 (a84b41d)
     - aw_top
     - release, FAIL on mutants alone (own bench 25 of 30 against 26), 30 checks pass
     - +0.732 ns
     - 0 ns
     - +0.072 ns
     - 0
     - 0 markers
     - 227,156 um2 (21.2%), 14,999 cells
     - `Release runs <release.rst>`__

   * - Lane sign-off, make signoff from a clean checkout (ab5899d)
     - aw_lane
     - rebuilt to GDS, whole sign-off, PASS (29 checks), lock compared
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top sign-off, make signoff from a clean checkout (ab5899d)
     - aw_top
     - top route 7 rebuilt to GDS on the rebuilt lane, whole sign-off, PASS (30 checks); antenna check 0 markers; floorplan check OPEN on the listed utilization; make signoff exit 0
     - +0.732 ns
     - 0 ns
     - +0.072 ns
     - 0
     - 0 markers
     - 227,156 um2 (21.2%), 14,999 cells
     - `Top sign-off <top_signoff.rst>`__
   * - Lane release run, release 1.2 (ab5899d)
     - aw_lane
     - release, PASS (30 checks), own bench 27 of 30 mutants
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Release runs <release.rst>`__
   * - Top release run, release 1.2 (ab5899d)
     - aw_top
     - release, FAIL on mutants alone (own bench 25 of 30 against 26), 30 checks pass
     - +0.732 ns
     - 0 ns
     - +0.072 ns
     - 0
     - 0 markers
     - 227,156 um2 (21.2%), 14,999 cells
     - `Release runs <release.rst>`__

   * - Top route 7, flat timing against the neighbours (6ced1cf)
     - aw_top
     - top route 7 rebuilt on lane route 4, flat timing only, FAIL on the ports against the neighbours
     - +0.177 ns (raster in, slow, against the neighbours)
     - 0 ns
     - -0.690 ns (warped out, slow, against the neighbours)
     - 0
     - not run
     - 227,156 um2 (21.2%), 14,999 cells
     - `Top route 8 <top_route_8.rst>`__
   * - Top route 8, runs 1 to 3 (gaps from the tree stage, from the global routes, outputs repaired 0.25 ns wider)
     - aw_top
     - routed and extracted, sign-off timing only, FAIL (runs 1 and 2 output hold, run 3 capacitance)
     - +0.511 ns, +0.511 ns, +0.515 ns
     - 0 ns
     - -0.086 ns, -0.086 ns (fast), +0.074 ns
     - 0
     - 0 router violations
     - 228,166 um2 and 229,293 um2 (21.2%, 21.3%), 15,011 and 15,082 cells
     - `Top route 8 <top_route_8.rst>`__
   * - Lane sign-off, make signoff (e3b2d59)
     - aw_lane
     - lane route 4, whole sign-off, PASS (29 checks), lock compared
     - +0.269 ns
     - 0 ns
     - +0.047 ns
     - 0
     - 0 markers
     - 732,446 um2 (59.5%)
     - `Lane sign-off <lane_signoff.rst>`__
   * - Top route 8 and sign-off, make signoff (e3b2d59)
     - aw_top
     - routed to GDS, whole sign-off, PASS (30 checks); flat timing with the ports against the neighbours PASS; antenna check 0 markers; floorplan check OPEN on the listed utilization
     - +0.490 ns
     - 0 ns
     - +0.032 ns
     - 0
     - 0 markers
     - 229,652 um2 (21.3%), 15,095 cells
     - `Top route 8 <top_route_8.rst>`__, `Top sign-off <top_signoff.rst>`__

The flat timing of both levels on the routed views is recorded in `Flat
timing <flat_timing.rst>`__. ``runs/signoff.csv`` holds the figures of the
levels' sign-off runs, written by ``signoff run --record``.

The percentages in the area column are the utilization, of the lane's core
for the lane and of the area outside the lanes for the top. The open misses
of the sign-off runs are listed in ``signoff/pending``.
