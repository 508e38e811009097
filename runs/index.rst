Runs
====

Every physical run in the table below stops at placement. Each placement run
also routes globally, for its congestion and for a second setup figure with
global-route parasitics. Setup is timed at the slow corner with ideal clocks.
The first figure is with placement parasitics, and the second, where given, at
global route. Hold, clock trees, detailed routing and DRC have not been run at
either level. A figure marked *not kept* was measured, but its run's logs were
overwritten before it was recorded.

The lane's area includes its four banks. The top's area is its own cells,
without the memories and lanes, and the top's runs rest on an abstract and
timing views of the placed lane, so their timing figures are estimates.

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
     - pending
     - pending
     - pending
     - pending
     - pending
     - pending
     - pending
     - pending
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

The percentages in the area column are the utilization after placement, of
the lane's core for the lane and of the area outside the lanes for the top.
The lane's third placement, on the RTL with its wide additions split, is
under way and its figures will replace the pending row.
