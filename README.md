# Madura-AW overlay alignment warper

Madura-AW sits between the rasterizer and the blanker driver of one 1,024-beamlet column of a multi-beam maskless writer. It fits a third-order overlay correction to each field's alignment marks and re-rasterizes the pixel stream through it at 16 pixels a cycle. It is built in IHP SG13G2 at 120 MHz as a top level, `aw_top`, and a hardened lane partition, `aw_lane`, placed four times.

![Top level: four lanes in a row, the memories and the top's logic in the strip above them](runs/aw_top_route_8.png)

## Targets and results

The figures come from `make signoff` at commit e3b2d59, which built lane route 4 and top route 8 from a build folder that was empty at the start of the session, signed off both and ran the project's checks. Top route 8 counts the stream and mark budgets from the neighbours' port registers (runs/top_route_8.rst). The runs at ab5899d and a84b41d built top route 7 on the same lane, and the release runs of release 1.2 read the databases of the run at ab5899d. The sign-off figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 pixels a cycle | 16.00 | bench, workload run |
| Latency, raster in to warped out | at most 848 cycles, equal on all four lanes | 847 cycles, spread 0 | bench, workload run |
| Setup, lane, routed and extracted | clean | +0.269 ns | lane sign-off |
| Hold and removal, lane | clean | +0.047 ns (fast) | lane sign-off |
| Setup, top, routed and extracted | clean | +0.490 ns (func, slow) | top sign-off |
| Hold, top | clean | +0.032 ns (fast), +0.148 ns (slow) | top sign-off |
| Flat setup and hold across both levels | clean | setup +0.488 ns slow, hold +0.032 ns fast; every hop between levels held (least +0.225 ns) | flat timing |
| Stream and mark ports against the neighbours' registers at 5.0 ns (slow) and 2.2 ns (fast) after the clk pin, 5% either way | setup and hold clean at both corners | setup +0.942 ns (raster in, slow), hold +0.164 ns (warped out, fast) | flat timing |
| Clock insertion, clk port to every flop and memory clock pin | at most 5.1 ns | 4.923 ns (slow) | flat timing |
| Spread of arrivals at port registers | at most 0.8 ns | 0.131 ns (slow), within 0.066 ns of their mean | flat timing |
| Clock slew | 150 ps at typ | lane 84 ps, top 59 ps | lane and top sign-off |
| Hold buffers | under 10% of cell area | lane 1.34%, top 7.17% (hold buffers and delay cells) | `make hold-check` |
| Static IR drop | 1.5% in the lane and 1.5% in the top | lane 0.069%, top 0.082% | lane and top sign-off |
| Starting utilization | 52% at both levels | lane 51.9% (59.5% routed), top 18.2% (21.3% routed) | floorplan check |
| Outline | lane at most 1,920,000 um2; die at most 10,000,000 um2, 3.8:1 to 4.2:1 | lane 1,544.00 x 1,232.28 um (1,902,640 um2); die 6,376.00 x 1,553.58 um (9,905,626 um2, 4.10:1) | lane and top sign-off |
| Channels between lanes | at most 40 um | 40 um | floorplan check |
| Size | about 81,000 cells and 19 memories | 134,776 cells over both levels by sign-off's count (135,182 without buffers by the synthesis reports), 19 memories | top sign-off, synthesis |
| Router violations | 0 | 0 in the lane and the top | lane and top sign-off |
| DRC and LVS | clean, no waiver | main deck no marker at both levels; LVS lane 10 of 10, top 12 of 12; the kit's extra rules no marker in the lane, not run to the end at the top | lane and top sign-off; extra rules in runs/extra_drc.rst |
| Antennas in the merged GDS, each diode counted from the layer that joins it | no marker | 0 markers (10 on one memory address net in top route 6) | `make antenna-check` |
| Electrical (slew, load, fanout) | within the libraries' limits | pass at both levels | lane and top sign-off |
| Mutants caught | at least 85%, control 70% | lane 28 of 30, top 30 of 30 (whole runs); by the own bench alone lane 27 of 30, top 25 of 30 | sign-off and release runs |

The runs are listed in [runs/index.rst](runs/index.rst), with the records of the lane's and the top's sign-off ([runs/lane_signoff.rst](runs/lane_signoff.rst), [runs/top_signoff.rst](runs/top_signoff.rst)), flat timing ([runs/flat_timing.rst](runs/flat_timing.rst)) and the release runs ([runs/release.rst](runs/release.rst)). The top's timing in its own sign-off rests on the routed lane's own Liberty views, and flat timing reads both levels' netlists and extracted parasitics.

## RTL freeze

The RTL is frozen. A later change to it needs a reason from a report, a review finding or a failing test. At the freeze the lane is 1,544.00 x 1,232.28 um and the die 6,376.00 x 1,553.58 um (9,905,626 um2). The first full pass was built on a 1,400 um lane in a die of 5,800 x 1,678.32 um; the outline and the lane's floorplan were then changed with the RTL unchanged (see the plan's RTL freeze and Floorplan sections). Two RTL changes came after the freeze, each for a failing gate-level run, and both are described in the plan's RTL freeze section.

## Status

Both levels pass sign-off, but the design is not signed off. `make signoff` at commit e3b2d59 gave `SIGNOFF PASS` at `aw_lane` (29 checks) and at `aw_top` (30 checks, including LVS with the lane's inside and the levels check on the lane's passing run), both with the lock compared, and `xsim`, `scan-sim`, `hold-check`, `flat-timing` (with the stream and mark ports timed against the neighbours' registers), `antenna-check` and the lane's floorplan check passed on the same databases. The top's floorplan check ends `OPEN`: it misses only the starting utilization (18.2% against 52%), which `signoff/pending` lists, so the target ends without an error, as sign-off does with its own listed rows. Any floorplan miss without a row, or a row under which nothing misses, still fails it. `make handoff` then wrote the hand-off views from the same databases, and the merged GDS passed its check. That run was made in the main checkout, not a clean one, and no release run has been made on top route 8.

Release 1.2 is tagged `v1.2`, on top route 7, whose stream and mark budgets counted from the block's own mean clock arrival. Against release 1.1 it changes no design or flow file: the floorplan check now reads `signoff/pending`, so `make signoff` ends without an error on the listed utilization miss. Its release runs read the databases of `make signoff` at ab5899d. The lane's passes all 30 checks at the release bars. The top's again fails on mutants alone, 25 of 30 by the design's own bench against the bar of 26, while every other check passes (runs/release.rst). The top is therefore not signed off at the release bars.

Release 1.1 is tagged `v1.1`. Against release 1.0 (`v1.0`) it adds the antenna check and changes the top's route stage, which now puts a diode beside every memory input. The check had found one coefficient memory address net of top route 6 at a cumulative antenna ratio of 230 against 200, which OpenROAD's checker and sign-off's antenna check passed (runs/top_route_7.rst). Its release runs read the databases of `make signoff` at a84b41d. The lane's passes all 30 checks at the release bars. The top's fails on one check, mutants: at a release only the design's own bench counts, and it catches 25 of 30 against the bar of 26, while every other check passes (runs/release.rst). The top is therefore not signed off at the release bars.

Open (see `signoff/pending`):

- At a release only the design's own bench counts for mutants. It catches 25 of 30 at the top with the default draw, one short of the bar of 26, and 28 of 30 with seed 7. Two rounds of bench changes, the second with a 1 ns reset pulse between two clock edges, did not catch the five survivors, and each was shown by hand to change no port in any run that the specification allows (runs/mutants_release.rst). The RTL was not changed for them.
- The top fills 18.2% of its area outside the lanes at the floorplan (21.3% routed) against the specification's 52%, because the strip's height is set by the coefficient memory. The floorplan check prints it as an open miss under its row in `signoff/pending`.
- The block comes to about 135,000 cells against the specification's 81,000, at the only setting of `LANE_COLUMNS` (4) that gives 16 pixels a cycle. See the Sizes and cell counts section of the plan.
- The lane's ECO stage runs by default and passes a clean lane through. Its patch path drops every signal wire and routes the lane again in detail on the kept global routes, because kept wires at the banks' off-grid pins stopped the incremental route (DRT-1010). A forced patch of 6 delay cells on a copy of the lane routed clean and passed sign-off's timing and layout checks, DRC (main deck) and LVS, with setup at slow at +0.262 ns against +0.269 ns unpatched (runs/lane_eco_guides.rst; the earlier path with a new global route fell to +0.107 ns). The stage now fails when the patched lane still misses a target, but it accepts a patch that leaves setup lower and still met.
- The kit's extra DRC rules are left out of both levels' sign-off, as a release leaves them out above 10,000 cells. A DRC run with them found no marker in the lane's GDS of the run at a84b41d (3.5 hours on one core). The top's gave no verdict: it had not ended after 5 hours, so the extra rules stay unchecked in the top outside the lanes (runs/extra_drc.rst).
- The stream and mark budgets assume the neighbours' registers at 5.0 ns (slow), 3.2 ns (typical) and 2.2 ns (fast). The typical and fast times scale the slow one as the block's own tree scales, and are not figures from the neighbours. The SDC's gap assumes that the timer credits the whole tree that a port register shares with the reference register, so sign-off is conservative where it shares less: raster-in setup reads +0.490 ns in sign-off and +0.942 ns against the neighbours in flat timing.
- The route stage repairs the stream and mark outputs' hold against a gap 0.25 ns wider than it measures, a margin taken from one run in which its global routes read the egress registers' clock 0.17 ns late at fast. A tree or placement change can move that error, and only sign-off and flat timing would show it.
- The lane's route stage puts no diode at its banks' inputs. OpenROAD leaves out the banks' own antenna ratio (up to 82), so a bank net could pass the flow and exceed the deck's limit of 200. None does in lane route 4, where the antenna check on the merged GDS finds no marker, but only that check would show one after a change to the lane (runs/top_route_7.rst).

## Building

You need the tools below on the path, with `FLOW_HOME` set to OpenROAD-flow-scripts' `flow` folder, `PDK_ROOT` to the PDK and `PYTHON_EXE` to a Python with the `klayout` module.

| Command | What it does |
|---|---|
| `make` | builds the lane through routing, its post-route ECO stage (which passes a clean lane through, and with `LANE_ECO_APPLY=0` always; a patch routes the lane again in detail on its global routes), GDS, LEF and Liberty, and the top through routing and GDS, under `build/` |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on the top, the lane through placement with its floorplan check and the check's self-test, and `signoff run --early` on the placed lane and the synthesized top |
| `make signoff` | builds both levels, runs the sign-off command on the lane beside the top's build and then on the top beside the project's checks (`xsim`, `scan-sim`, `hold-check`, `flat-timing`, `antenna-check` and the floorplan check on both routed databases); it takes hours and fails if any step fails, where a floorplan miss that `signoff/pending` lists is printed as open and fails nothing |
| `make flat-timing` | times the top and its four lanes flat, once the routed views exist, and the stream and mark ports against the neighbours' registers |
| `make xsim`, `make scan-sim`, `make hold-check` | the four-state simulation, the scan shift simulation through all 11 chains and the hold-buffer share |
| `make handoff` | writes the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/handoff/` from the routed databases, and checks the merged GDS |
| `make bus-plan` | writes the bus plan table, `doc/bus_plan.csv`, from the routed databases and the last flat timing run |
| `make handoff-selftest` | runs the GDS merge and its check on small good and bad layouts |
| `make antenna-check` | runs the kit's antenna deck, with each diode counted only from the layer that joins it, on the merged GDS (about 35 minutes) |
| `make antenna-selftest` | runs that check on small good and bad layouts |

`.ci/run` installs `make` and `time` and calls `make ci`. A stage runs only when the content of its inputs has changed. Set `NUM_CORES` and `LANE_THREADS` to the threads you can spare.

## Tools

| Tool | Version used | Use |
|---|---|---|
| `signoff` (installed command) | as installed | sign-off checks, configured in `signoff/` |
| OpenROAD | 26Q2 | floorplan, grid, placement, clock tree, routing, extraction, timing |
| OpenROAD-flow-scripts | as installed | synthesis |
| Yosys, with `read_slang` built in | 0.69 | synthesis |
| Verilator | 5.046 | testbench |
| Icarus Verilog | 13.0 | four-state and scan shift simulations |
| KLayout | 0.30.8 | GDS and layout pictures |
| IHP SG13G2 PDK | as installed | cells and memories |
| Python 3 | as installed | flow stages and checks |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, bus plan, clocking, budgets and power
- `doc/interface.rst`: ports, registers, resets and every case where requests meet
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: the review findings and what covers them
- `runs/index.rst`: the runs table and the run records
