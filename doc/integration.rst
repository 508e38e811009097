Madura-AW integration notes
===========================

The warper ``aw_top`` is one hard block of 5,800.00 x 1,651.86 um that sits
between the rasterizer and the blanker driver of one 1,024-beamlet column. It
contains four placements of the hardened lane ``aw_lane`` and 19 memories, and
runs at 120 MHz in IHP SG13G2. You place it as a macro and connect its clocks,
resets, stream ports, mark port, APB port, scan ports and supplies. The
signals and registers are specified in the *Madura-AW interface*, and the
floorplan, clocking and budgets in the *Madura-AW alignment warper: design
plan*.

Outline and pins
----------------

The block uses all layers from Metal1 to TopMetal2, so chip routing must go
around it. Its signal pins are on three edges. The south edge has none.

==============  =====  =========  ================================================
Interface       Edge   Layer      Position
==============  =====  =========  ================================================
Raster in       west   Metal3     y = 1,533.42 to 1,644.30 um, one pin every
                                  1.68 um, rin_valid lowest
Warped out      east   Metal3     y = 1,535.10 to 1,644.30 um, one pin every
                                  1.68 um, wout_valid lowest
clk, rst_n      north  TopMetal1  centre of the edge
Test            north  TopMetal1  east of clk and rst_n
APB             north  TopMetal1  centred over x = 2,081.76 to 2,498.40 um
Mark in         north  TopMetal1  centred over x = 1,655.52 to 2,072.16 um
Supplies        area   TopMetal2  horizontal straps across the whole width
==============  =====  =========  ================================================

North pins stand on alternate TopMetal1 tracks, 4.56 um apart.

Clocks
------

``clk`` runs at 120 MHz (8.33 ns) and ``apb_clk`` at 50 MHz (20 ns),
asynchronous to each other. In scan shift both run at 25 MHz (40 ns).

Every register of the block is clocked 4.6 to 5.0 ns after the ``clk`` pin at
the slow corner, and no later than 5.1 ns. The rasterizer and the blanker
driver must clock their port registers at about 5 ns as well, because the
block exchanges data with them system-synchronously and its port budgets
assume it. No clock tree has been built yet, so the block's insertion is a
target and not yet a measured figure.

Resets
------

``rst_n`` resets the core and all four lanes, and ``apb_rst_n`` the APB half
of the bridge. Both are active low, asserted asynchronously and released
through synchronizers inside the block, so they need not be synchronous to
either clock. Either can be applied alone while the other domain runs. While
the core is in reset, ``rin_ready``, ``mark_ready`` and ``wout_valid`` are 0
and APB accesses to the core complete with ``apb_pslverr``. The *Madura-AW
interface* (section Resets) gives the outcome of each access around each
reset.

During scan shift ``test_mode`` drives the reset nets from their ports past the
synchronizers, and the tester must hold both resets high.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers, with
minimum delays of 0 ns. They assume a sg13g2_buf_4 driving each input and a
20 fF load on each output.

===========  ====================================================  ========  =========  ==========
Interface    Ports                                                 Clock     Input      Output
===========  ====================================================  ========  =========  ==========
Raster in    rin_valid, rin_sof, rin_data in, rin_ready out        clk       3.8 ns     3.8 ns
Warped out   wout_valid, wout_sof, wout_data out                   clk                  4.2 ns
Mark in      mark_valid, mark_last, mark_data in, mark_ready out   clk       3.3 ns     3.3 ns
APB          apb_psel to apb_pstrb in, apb_prdata, apb_pready,     apb_clk   8.0 ns     8.0 ns
             apb_pslverr out
Test         scan_en, test_mode, scan_in, scan_out                 clk or    3.3 ns     3.3 ns
                                                                   apb_clk
All ports    in scan shift                                         40 ns     10 ns      10 ns
===========  ====================================================  ========  =========  ==========

Warped out has no ready. The blanker driver must take each beat in the cycle
in which ``wout_valid`` is 1. The resets have no budget, because they assert
asynchronously and are released through synchronizers.

Scan
----

The block has 11 scan chains. Chain 2j+k is chain k of lane j (j = 0 to 3,
k = 0 or 1), chains 8 and 9 are the top's ``clk`` chains and chain 10 its
``apb_clk`` chain. Shift with ``scan_en`` and ``test_mode`` at 1. At the top's
placement its three chains held 621, 622 and 96 flops. The lanes' chains are
stitched when the lane is placed and split the lane's flops in two halves.

Power
-----

Feed VDD and VSS on the block's TopMetal2 straps, which are 8 um wide, one
every 30 um, VDD and VSS alternating, and run east to west across the whole
block. Feed them at points in a regular array, as the chip's grid would, and
not over whole straps, because the block's IR-drop analysis feeds it that
way. The 3% static drop allowed per rail is shared as 1.5% in the top and 1.5%
in the lanes. Static IR drop has not been analysed yet.

Views
-----

The Makefile builds the views under ``build/``, each stage only when its
inputs have changed. The lane's views come from its routed database, and the
top reads them in place of the lane's netlist.

===========  =====  ============================================  ==================  =====================
View         Level  File                                          Target              State
===========  =====  ============================================  ==================  =====================
GDS          lane   build/aw_lane/aw_lane.gds                     make lane-gds       not built yet
LEF          lane   build/aw_lane/aw_lane.lef                     make lane-views     not built yet
Liberty      lane   build/aw_lane/aw_lane_{slow,typ,fast}.lib     make lane-views     not built yet
Netlist      lane   build/aw_lane/6_final.v                       make lane-final     not built yet
SPEF         lane   build/aw_lane/6_final_{slow,fast}.spef        make lane-final     not built yet
SDC          lane   flow/sdc/aw_lane_{func,shift}.sdc, and        in the repository,  current
                    build/aw_lane/aw_lane_{slow,typ,fast}.sdc     make lane-views
SDC          top    flow/sdc/aw_top_{func,shift}.sdc              in the repository   current
GDS          top    none                                          none                no target yet
Netlist      top    none                                          none                no target yet
SPEF         top    none                                          none                no target yet
Flat timing  both   build/flat/final/flat_timing.rpt              make flat-timing    needs routed views
===========  =====  ============================================  ==================  =====================

Until the lane is routed, ``make top-lane-views`` writes an abstract and
timing views of the placed lane into ``build/aw_top/lane/``, and the top's
synthesis and placement use those. Figures that rest on them are estimates.
The lane's flow extracts one set of parasitics and writes it for both corners,
so the fast SPEF is at present a copy of the slow one.

Not closed yet
--------------

The block is not signed off. These items are open at the time of writing:

- The lane misses setup by 0.649 ns at placement, mostly in the wide
  additions of the column evaluators and the row reduction, and by 2.130 ns
  with global-route parasitics, where a select register of the row reduction
  fans out across both 70-bit axes. A timing pass of the RTL is under way.
- No clock tree, detailed routing or extraction has been run at either level,
  so hold, clock insertion, the spread at the port registers, hold buffers,
  static IR drop, DRC, LVS and antennas are not measured.
- The top fills 19.8% of its area outside the lanes against the required
  52%. The figure stands as measured, with its causes in the plan's Floorplan
  section, among the open items of sign-off.
- In the top's placement the paths from scan_en miss by 0.959 ns when the
  flow times them in func, and the reset bypass from test_mode passes with
  0.110 ns. With the test ports held at 0, as sign-off's func mode holds them,
  the top has +0.495 ns at placement.
- The top's flow stops after placement, and the full sign-off build is not yet
  in the Makefile.
- The testbench is still being completed. Its workload run measures
  16.00 pixels a cycle and a latency of 847 cycles on every lane and row.
