Madura-AW integration notes
===========================

The warper ``aw_top`` is one hard block that sits between the rasterizer and
the blanker driver of one 1,024-beamlet column. It contains four placements of
the hardened lane ``aw_lane`` and 19 memories, and runs at 120 MHz in IHP
SG13G2. You place it as a macro and connect its clocks, resets, stream ports,
mark port, APB port, scan ports and supplies. The signals and registers are
specified in the *Madura-AW interface*, and the floorplan, clocking and
budgets in the *Madura-AW alignment warper: design plan*.

The figures in these notes come from ``make signoff`` at commit e3b2d59,
which built lane route 4 and top route 8, ran the sign-off command on both
levels and timed the whole block flat. Each figure names the run record that
holds it. The block is 6,376.00 x 1,553.58 um
(4.10:1), and each lane 1,544.00 x 1,232.28 um, as both levels' sign-off runs
in ``make signoff`` report them (*Top sign-off* and *Lane sign-off*, sections
on the whole run from make signoff).

Outline and pins
----------------

The block's abstract blocks every layer from Metal1 to TopMetal2 over its
outline, so chip routing must go around it. Its signal pins are on three
edges. The south edge has none. The positions below were read from the
top's abstract, which ``make handoff`` wrote from top route 8 in the build of
``make signoff``.

==============  =====  =========  ================================================
Interface       Edge   Layer      Position
==============  =====  =========  ================================================
Raster in       west   Metal3     y = 1,435.14 to 1,546.02 um, one pin every
                                  1.68 um, rin_valid lowest
Warped out      east   Metal3     y = 1,436.82 to 1,546.02 um, one pin every
                                  1.68 um, wout_valid lowest
clk, rst_n      north  TopMetal1  x = 3,601.58 and 3,606.14 um, about 20 um
                                  east of the coefficient memory
Test            north  TopMetal1  east of clk and rst_n, x = 3,615.26 to
                                  3,720.14 um
APB             north  TopMetal1  centred over x = 2,369.76 to 2,786.40 um
Mark in         north  TopMetal1  centred over x = 1,943.52 to 2,360.16 um
Supplies        area   TopMetal2  horizontal straps across the whole width
==============  =====  =========  ================================================

North pins stand on alternate TopMetal1 tracks, 4.56 um apart. The clk pin
is kept off the coefficient memory, which spans x = 2,796.00 to 3,580.48 um,
because TopMetal1 over a memory is broken by the grid's via stacks and the
clock net would have to run round it.

Clocks
------

``clk`` runs at 120 MHz (8.33 ns) and ``apb_clk`` at 50 MHz (20 ns),
asynchronous to each other. In scan shift both run at 25 MHz (40 ns).

The block exchanges data with the rasterizer and the blanker driver
system-synchronously. Its stream and mark budgets count from the registers on
the other side of those ports, which you must clock at these times after the
``clk`` pin:

=======  ===========================
Corner   Neighbours' port registers
=======  ===========================
slow     5.0 ns
typical  3.2 ns
fast     2.2 ns
=======  ===========================

Each may be 5% earlier or later, as the block's own tree may. The typical and
fast times are the slow one scaled as the block's tree scales between the
corners (its flops' mean is 4.520, 2.857 and 1.954 ns). The block clocks its
own port registers earlier, so it takes the difference from the input
budgets and holds its outputs past your latest edge (see Port timing). The
arrivals after the ``clk`` pin at the slow corner are:

=====================================  ==========================  ==============================
Pins                                   Arrival                     Run record
=====================================  ==========================  ==============================
Lane clk pins, midpoint                2.603 to 2.630 ns           *Top route 8*
Top memory clock pins, midpoint        4.065 to 4.134 ns           *Top route 8*
Top port registers, midpoint           4.392 to 4.523 ns,          *Top route 8*
                                       mean 4.457 ns
Top flops, mean and skew               4.520 ns, skew 0.287 ns     *Top sign-off*, make signoff
Port registers, spread and             0.131 ns apart, within      *Flat timing*, top route 8
offset from their mean                 0.066 ns of the mean        on lane route 4
Latest flop or memory clock pin,       4.923 ns                    *Flat timing*, top route 8
late and derated                                                   on lane route 4
=====================================  ==========================  ==============================

The midpoint arrivals are those of the final stage of top route 8 in
``make signoff`` at commit e3b2d59, and the flat timing figures come from the
flat timing run in the same ``make signoff`` (*Flat timing*, section Top
route 8 on lane route 4). At the fast corner the port registers are 0.049 ns
apart, within 0.026 ns of their mean, and the latest clock pin is reached at
2.181 ns. The top's sign-off run places its port registers within 0.128 ns of
the mean of all its flops. Inside the lane, its sign-off run in ``make
signoff`` reports a clock latency of 2.112 ns (*Lane sign-off*). The
specification allows 5.1 ns of insertion and 0.8 ns of spread.

Resets
------

``rst_n`` resets the core and all four lanes, and ``apb_rst_n`` the APB half
of the bridge. Both are active low, asserted asynchronously and released
through two-stage synchronizers inside the block, so they need not be
synchronous to either clock. Each can be applied alone while the other domain
runs:

- ``rst_n`` alone resets the core and the lanes at once. ``rin_ready``,
  ``mark_ready`` and ``wout_valid`` are 0 from the next edge until the reset
  ends, beats in flight are lost, and memory contents stay. An APB access to
  a core register or memory window during the reset completes with
  ``apb_pslverr`` and has no effect. The first field after the reset is
  field 0.
- ``apb_rst_n`` alone returns the APB half of the bridge to idle and refuses
  accesses during the reset. The stream, the fit and the registers carry on.
  After the reset an access that starts on the first or second ``apb_clk``
  edge is refused, one on the fourth edge or later is served, and no access
  from before the reset completes after it.

The *Madura-AW interface* (section Resets) gives the outcome of each access
around each reset, cycle by cycle.

During scan shift ``test_mode`` drives every reset net from its port past the
synchronizers, and the tester must hold both resets high.

Port timing
-----------

The stream and mark budgets count from the neighbours' port registers at the
times given under Clocks, and the other budgets from the mean clock arrival at
the block's own registers of their clock. Minimum delays are 0 ns. The
budgets assume a sg13g2_buf_4 driving each input and a 20 fF load on each
output. An input budget is the time from the clock edge at the register on
the other side to the data at the block's pin, and an output budget the time
that the data may take from the block's pin to that register.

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

The block's SDC counts every budget from its own mean arrival, as sign-off
does, and for the stream and mark ports adds the gap to the neighbours, your
latest arrival less the block's earliest (1.05 x 5.0 - 0.95 x 4.520 ns at
slow), to the maximum input delays and takes it off the minimum output delays.
The top's sign-off run measures it at 0.956 ns at slow, 0.646 ns at typical
and 0.454 ns at fast. Flat timing times these ports against your registers
directly, at 5.0 and 2.2 ns with 5% either way, and finds at least:

=============  ==================  ==================
Ports          Setup (slow)        Hold (fast)
=============  ==================  ==================
Raster in      +0.942 ns           +0.423 ns
rin_ready      +1.856 ns           +0.334 ns
Warped out     +1.504 ns           +0.164 ns
Mark in        +1.097 ns           +0.375 ns
mark_ready     +2.531 ns           +0.312 ns
=============  ==================  ==================

The figures come from the flat timing run of ``make signoff`` at commit
e3b2d59 (*Top route 8*). Every hold slack at slow is larger than at fast.

Warped out has no ready. The blanker driver must take each beat in the cycle
in which ``wout_valid`` is 1. Chain 10 (``scan_in[10]``, ``scan_out[10]``)
is timed on ``apb_clk`` and the other test ports on ``clk``.

The resets take the common input delay of 3.3 ns, but their paths are bounded
by a maximum delay in place of the period and have no hold check, because
they assert asynchronously and are released through synchronizers. The bound
is 16.66 ns for ``rst_n`` and 40 ns for ``apb_rst_n`` in func, and 40 ns for
both in shift.

Scan
----

The block has 11 scan chains. Chain 2j+k is chain k of lane j (j = 0 to 3,
k = 0 or 1), chains 8 and 9 are the top's ``clk`` chains and chain 10 its
``apb_clk`` chain. To shift, set ``scan_en`` and ``test_mode`` to 1, hold
both resets high and run both clocks at 40 ns. Hold ``test_mode`` at 0 except
in scan test. With it at 1 the clock gates stay open and the block does not
work.

==========================  ====================
Chains                      Flops
==========================  ====================
Each lane, chains 0 and 1   2,456 and 2,457
Top, chains 8, 9 and 10     621, 622 and 96
==========================  ====================

In ``make signoff`` at commit e3b2d59, ``make scan-sim`` read these lengths
from the routed netlists of lane route 4 and top route 8 and shifted through
all 11 chains of the whole block with no mismatch (*Top sign-off*, section
Whole run from make signoff).

Power
-----

The block has one supply pair, VDD and VSS. Its pins are 8 um straps on
TopMetal2, one every 30 um, VDD and VSS alternating, which run east to west
across the whole width and end at the west and east edges. Connect the chip's
grid to every strap, at both edges or from pads or bumps above it, because
TopMetal2 is blocked over the outline and no chip strap can cross it.

=====  =========  ==========================================================
Level  Layer      Grid
=====  =========  ==========================================================
Lane   Metal1     rails along the cell rows
Lane   Metal5     horizontal straps over the banks, joining their supply pins
Lane   TopMetal1  vertical straps, which carry the lane's supply pins
Top    Metal1     rails along the cell rows
Top    Metal4     pairs of vertical straps every 48 um outside the lanes
Top    Metal5     straps over the memories, joining their supply pins
Top    TopMetal2  the block's supply pins, joined to each lane's TopMetal1
=====  =========  ==========================================================

The specification allows a static IR drop of 3% on each rail, shared as
1.5% in the lanes and 1.5% in the top because their drops add. Both levels'
sign-off runs in ``make signoff`` give these drops (*Lane sign-off* and *Top
sign-off*, sections on the whole run from make signoff):

=====  ================  ================  ====================================
Level  VDD               VSS               Supplies in the run
=====  ================  ================  ====================================
Lane   0.069% (0.83 mV)  0.062% (0.74 mV)  the lane's TopMetal1 supply pins
Top    0.082% (0.99 mV)  0.063% (0.76 mV)  806 VDD and 800 VSS points on the
                                           TopMetal2 straps, every 200 um
=====  ================  ================  ====================================

Added rail by rail, the two levels drop 0.151% on VDD and 0.125% on VSS. The
top's feed points follow the design plan (section Power). If your grid feeds
the straps at other points, check the drop again with those points.

The workload run of the testbench gives the power at the typical corner. The
top's sign-off run reports 107.33 mW for the whole block, of which 94.10 mW is
in the lanes and memories, and the lane's sign-off run 23.50 mW for one lane.

Keep-outs and layers
--------------------

Treat the whole outline as blocked on every layer from Metal1 to TopMetal2.
Inside, the lanes route signals on Metal1 to Metal5 and carry their grid on
Metal5 and TopMetal1. The top routes signals on Metal1 to Metal5, and on
TopMetal1 outside the lanes, and carries its supply straps on TopMetal2.
Pins on the west and east edges are on Metal3, so reach them on Metal3 or
through vias outside the outline.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/`` from the
databases that sign-off judges: the lane after its ECO stage
(``build/aw_lane/7_eco.odb``, its extracted parasitics, GDS, abstract and
timing views) and the top's final database (``build/aw_top/6_final.odb``,
its parasitics and GDS). It stops if an input is missing, or if the lane's
GDS, abstract or timing views, or the top's GDS, are older than the
database that they were written from, or if the top's database is older
than the lane's views that it was built on. Each view is written again only when
the content of its inputs has changed. Set ``HANDOFF_LANE``, ``HANDOFF_TOP``
and ``HANDOFF_OUT`` to build from other folders that hold the same files.

=============  =====  ==============================================  =================
View           Level  File under build/handoff/                       Target
=============  =====  ==============================================  =================
GDS            lane   aw_lane/aw_lane.gds                             make handoff-lane
GDS            top    aw_top/aw_top.gds, the lanes as an empty cell   make handoff-gds
GDS            flat   aw_top/aw_top_merged.gds, top and lanes merged  make handoff-gds
LEF            lane   aw_lane/aw_lane.lef                             make handoff-lane
LEF            top    aw_top/aw_top.lef                               make handoff-top
Liberty, slow  lane   aw_lane/aw_lane_slow.lib                        make handoff-lane
Liberty, typ   lane   aw_lane/aw_lane_typ.lib                         make handoff-lane
Liberty, fast  lane   aw_lane/aw_lane_fast.lib                        make handoff-lane
Liberty, slow  top    aw_top/aw_top_slow.lib                          make handoff-top
Liberty, typ   top    aw_top/aw_top_typ.lib                           make handoff-top
Liberty, fast  top    aw_top/aw_top_fast.lib                          make handoff-top
Netlist        lane   aw_lane/aw_lane.v                               make handoff-lane
Netlist        top    aw_top/aw_top.v, the lanes as instances         make handoff-top
SPEF, slow     lane   aw_lane/aw_lane_slow.spef                       make handoff-lane
SPEF, typ      lane   aw_lane/aw_lane_typ.spef                        make handoff-lane
SPEF, fast     lane   aw_lane/aw_lane_fast.spef                       make handoff-lane
SPEF, slow     top    aw_top/aw_top_slow.spef                         make handoff-top
SPEF, typ      top    aw_top/aw_top_typ.spef                          make handoff-top
SPEF, fast     top    aw_top/aw_top_fast.spef                         make handoff-top
SDC, func      lane   aw_lane/aw_lane_func.sdc                        make handoff-lane
SDC, shift     lane   aw_lane/aw_lane_shift.sdc                       make handoff-lane
SDC, func      top    aw_top/aw_top_func.sdc                          make handoff-top
SDC, shift     top    aw_top/aw_top_shift.sdc                         make handoff-top
=============  =====  ==============================================  =================

``make handoff`` runs all three targets. Two more results go with the views
but are not written under ``build/handoff/``:

===========  =====  =============================================  ==========================
Result       Level  File                                           Target
===========  =====  =============================================  ==========================
Bus plan     both   doc/bus_plan.csv, in the repository            make bus-plan
Flat timing  both   build/flat/final/flat_timing.rpt               make flat-timing
===========  =====  =============================================  ==========================

In the build of ``make signoff`` at commit e3b2d59, ``make handoff`` wrote
every view above from lane route 4 and top route 8, and the merged GDS passed
its check.

The merged GDS holds the whole layout under one top cell, ``aw_top``, with the
lane's own GDS in the cell ``aw_lane``. It is checked as it is written: it
must have exactly one top cell, and at each lane's place, taken from the top's
database, it must hold the lane GDS's GatPoly shapes, the same in number and
extent. ``make handoff-selftest`` runs the merge and this check on small
layouts and shows that the check fails on two top cells, on a shifted lane and
on empty lanes. The top's stream holds every kit cell twice, because it adds
the lane's GDS to the kit's. The top and merged GDS keep one copy, which
changes no geometry.

``make bus-plan`` traces the raster-in and warped-out buses through the
routed top and lane. It writes a row for each stretch between registers, pins
and lane ports, with the station at its end by instance name, the
feedthrough ports and their layer, the repeaters and other cells, the routed
wire by layer, the register stages, and each hop's setup and hold slack from
the last flat timing run, which must be newer than both databases. It fails
unless the beats of every lane pass the same number of register stages. On
lane route 4 and top route 8 from ``make signoff`` it passes (design plan,
section Bus plan).

The lane's LEF and Liberty are the files that the top was built and signed
off with. Its abstract has the pins, obstructions on Metal1 to TopMetal1 and
the supply pins on TopMetal1. Each Liberty view was written in a session with
that corner's libraries alone, from constraints without the clock port's
driving cell and without the derates, and carries the routed tree's latency
in its arcs. The top's views are written the same way, with the lane's view
of the same corner loaded. The slow SPEF has its capacitance scaled by 1.12
and the fast one by 0.88 as sign-off scales them, and the typical one is the
nominal extraction. The netlists are written from the databases, with their
scan chains and without fill cells.

The SDC files are those of the flow. The func files read
``HOLD_TEST_PORTS``, and with it set to 1, as sign-off sets it, they hold
``scan_en`` and ``test_mode`` at 0. All four place each port budget against
the register nearest the mean clock arrival with ``at_mean_arrival``, from the
``sdc.tcl`` that the sign-off command installs, so you need that file to read
them as they are.

Every stage leaves a ``.hash`` stamp beside its view, which records its
inputs.

Sign-off status
---------------

Both levels pass sign-off in ``make signoff`` at commit e3b2d59. It built
lane route 4 and top route 8, and the sign-off command gave ``SIGNOFF PASS`` for the lane with 29 checks and for the top with 30.
The top's levels check read the lane's passing report, and its LVS passed 12
of 12 (*Lane sign-off* and *Top sign-off*, sections on the whole run from make
signoff). In the bench check of both runs, the workload run of the testbench
measures 16 pixels a cycle and a latency of 847 cycles on all four lanes,
with a spread of 0.

Flat timing across the top and its four lanes passes in the same
``make signoff``, with the stream and mark ports timed against your registers
(*Flat timing*, section Top route 8 on lane route 4), and so do the scan shift
simulation, the four-state simulation, the hold-buffer check and the antenna
check on the merged GDS. The floorplan check passes at the lane (51.9% at the
floorplan) and misses at the top on utilization alone. It prints a miss that
the pending list names as open and fails nothing on it, as the sign-off
command does with its own rows, so ``make signoff`` ended without an error.
The top's figure is the first open item below.

The antenna check runs the kit's antenna deck with each diode counted only
from the layer that joins it, on the merged GDS, where the top's wires reach
the gates inside the lanes and the memories. Sign-off's own antenna check
cannot see the lanes' inputs through their abstract. On top route 6 the check
found one coefficient memory address net at a cumulative ratio of 230
against 200, because OpenROAD leaves out the memory's own ratio inside the
macro. The top's route stage now places a diode beside every memory input,
and the check finds no marker on top route 8 (*Top sign-off*).

The open items are:

- The top fills 18.2% of its area outside the lanes at the floorplan, and
  21.3% after routing in top route 8, against the specification's starting
  utilization of 52% (*Top route 8*, and the pending list). The strip's height is
  set by the coefficient memory, as the design plan (section Floorplan)
  explains.
- The block has 4 x 31,697 + 8,394 = 135,182 cells without buffers at
  synthesis, against the specification's figure of about 81,000, at the only
  lane width (``LANE_COLUMNS`` = 4) that gives 16 pixels a cycle (design plan,
  section Sizes and cell counts). The top's sign-off run in ``make signoff``
  counts 134,776 cells over both levels, buffers and ties aside.
- The design's own testbench catches 25 of 30 mutants at the top with the
  mutant check's default draw (83.3% in the top's sign-off run in
  ``make signoff``), one short of the bar of 26, so the top's release run
  fails its mutant check (*Mutants by the design's own bench*). With the extra
  bench the top's sign-off run catches 30 of 30.
- The lane's ECO stage passes the released lane through unchanged, since it
  needs no patch. A patch drops every wire and routes the lane again in
  detail on its kept global routes, because kept wires at the banks' off-grid
  pins stopped the incremental route (DRT-1010). A forced patch of 6 delay
  cells routed clean, with setup at slow at +0.262 ns against +0.269 ns
  unpatched in sign-off's figures, and sign-off's DRC (main deck) and LVS
  passed on the patched lane (*Lane ECO, patch path on the kept global
  routes*).
- The kit's extra DRC rules are left out of both levels' sign-off, as a
  release leaves them out in a design of over 10,000 cells. Both levels pass
  the main deck with no marker in ``make signoff``. A separate DRC run with
  the extra rules found no marker in the lane's GDS. The top's gave no
  verdict after 5 hours on one core, so the extra rules stay unchecked in the
  top outside the lanes (*The kit's extra DRC rules*).
