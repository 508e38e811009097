Madura-AW integration notes
===========================

The warper ``aw_top`` is one hard block of 5,800.00 x 1,678.32 um that sits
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
Raster in       west   Metal3     y = 1,559.88 to 1,670.76 um, one pin every
                                  1.68 um, rin_valid lowest
Warped out      east   Metal3     y = 1,561.56 to 1,670.76 um, one pin every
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

The block's port registers are clocked 4.368 to 4.630 ns after the ``clk``
pin at the slow corner (mean 4.453 ns) and 1.878 to 1.974 ns at the fast
corner. Every register and memory clock pin inside is clocked by 5.1 ns at
the slow corner with late, derated arrivals, the latest at 4.961 ns. The
rasterizer and the blanker driver must clock their port registers at about
5 ns as well, because the block exchanges data with them system-synchronously
and its port budgets assume it. These figures are from the routed block with
extracted parasitics (the *Flat timing* run record, final routes).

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
``apb_clk`` chain. Shift with ``scan_en`` and ``test_mode`` at 1. The top's
chains hold 621, 622 and 96 flops, and each lane's two chains 2,456 and 2,457.
A shift simulation through all 11 chains passes with ``test_mode`` at 1.

Power
-----

Feed VDD and VSS on the block's TopMetal2 straps, which are 8 um wide, one
every 30 um, VDD and VSS alternating, and run east to west across the whole
block. Feed them at points in a regular array, as the chip's grid would, and
not over whole straps, because the block's IR-drop analysis feeds it that
way. The 3% static drop allowed per rail is shared as 1.5% in the top and 1.5%
in the lanes. Static IR drop has not been measured yet.

Views
-----

The Makefile builds the views under ``build/``, each stage only when its
inputs have changed. The lane's views come from its routed database, and the
top reads them in place of the lane's netlist. ``make signoff`` builds both
levels and runs the sign-off command and the project's checks on them.

===========  =====  =========================================  ==================  ===========================
View         Level  File                                       Target              State
===========  =====  =========================================  ==================  ===========================
GDS          lane   build/aw_lane/aw_lane.gds                  make lane-gds       built
LEF          lane   build/aw_lane/aw_lane.lef                  make lane-views     built
Liberty      lane   build/aw_lane/aw_lane_{slow,typ,fast}.lib  make lane-views     built
Netlist      lane   build/aw_lane/6_final.v                    make lane-final     built
SPEF         lane   build/aw_lane/6_final_{slow,fast}.spef     make lane-final     built, fast a copy of slow
SDC          lane   flow/sdc/aw_lane_{func,shift}.sdc, and     in the repository,  current
                    build/aw_lane/aw_lane_{slow,typ,fast}.sdc  make lane-views
SDC          top    flow/sdc/aw_top_{func,shift}.sdc           in the repository   current
GDS          top    build/aw_top/6_final.gds                   make top-gds        built
Netlist      top    build/aw_top/6_final.v                     make top-final      built
SPEF         top    build/aw_top/6_final_{slow,fast}.spef      make top-final      built, fast a copy of slow
Flat timing  both   build/flat/final/flat_timing.rpt           make flat-timing    not yet run on routed views
===========  =====  =========================================  ==================  ===========================

Each level's flow extracts one nominal set of parasitics and writes it for
both corners, so each fast SPEF is a copy of the slow one and fast-corner
figures after routing are estimates. With ``TOP_LANE_VIEWS=placed`` the top
reads an abstract and timing views of the placed lane instead, and figures
that rest on them are estimates.

Not closed yet
--------------

The block is not signed off, and its RTL is frozen. The open misses are
listed in ``signoff/pending``, and these affect integration:

- The lane misses setup by 1.073 ns at the slow corner after extraction
  (1.859 ns in sign-off), in its sequencer.
- The rst_n paths miss by 0.960 ns with the test ports held, because their
  maximum-delay exception counts the clock on the launch side only. The
  constraint is to be corrected.
- DRC and LVS have not finished at either level, and static IR drop is not
  measured.
- Flat timing across the top and its four lanes has run only on placement
  estimates, so the hops between lanes are not yet checked on the routed
  views.
- The top fills 22.1% of its area outside the lanes against the required
  52%, for the reasons given in the plan's Floorplan section.
