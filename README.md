# Madura-AW overlay alignment warper

Madura-AW sits between the rasterizer and the blanker driver of one 1,024-beamlet column of a multi-beam maskless writer. It fits a third-order overlay correction to each field's alignment marks and re-rasterizes the pixel stream through it at 16 pixels a cycle. It is built in IHP SG13G2 at 120 MHz as a top level, `aw_top`, and a hardened lane partition, `aw_lane`, placed four times.

![Top level: four lanes in a row, the memories and the top's logic in the strip above them](runs/aw_top_route_3.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 pixels a cycle | 16.00 | bench, workload run |
| Latency, raster in to warped out | at most 848 cycles, equal on all four lanes | 847 cycles, spread 0 | bench, workload run |
| Setup, lane, routed and extracted | clean | -0.017 ns at slow on 1 endpoint | lane route 3, lane sign-off |
| Hold and removal, lane | clean | hold -0.091 ns at fast on 15 endpoints (scan hops and reset paths), removal pass | lane route 3, lane sign-off |
| Setup, top, routed and extracted | clean | pass in sign-off (flow: +0.394 ns at slow, test ports held) | top route 4, top sign-off |
| Hold, top | clean | pass in sign-off (flow: +0.031 ns slow, +0.035 ns fast) | top route 4, top sign-off |
| Flat setup and hold across both levels | clean | setup -0.017 ns slow (4), hold -0.083 ns fast (48), all inside the lanes; every hop between levels held (least +0.283 ns) | flat timing, final routes |
| Clock insertion, clk port to every flop and memory clock pin | at most 5.1 ns | 4.961 ns, late and derated (slow) | flat timing, final routes |
| Spread of arrivals at port registers | at most 0.8 ns | 0.262 ns (slow), within 0.177 ns of their mean | flat timing, final routes |
| Hold buffers | under 10% of cell area | lane 1.81%, top 6.62% (hold buffers and delay cells) | `make hold-check` on lane route 3 and top route 4 |
| Static IR drop | 1.5% in the lane and 1.5% in the top | pass at both levels | lane sign-off, top sign-off |
| Starting utilization | 52% at both levels | lane 53.9% at placement (60.1% routed), top 22.5% | lane route 3, top route 4 |
| Outline | rectangle of about 4:1 | 5,800.00 x 1,678.32 um, 3.46:1 | top route |
| Channels between lanes | at most 40 um | 40 um | top route |
| Size | about 81,000 cells and 19 memories | 135,182 cells without buffers, 19 memories | lane and top synthesis |
| Router violations | 0 | 0 in the lane and the top | lane route 3, top route 4 |
| DRC and LVS | clean, no waiver | lane route 3: main deck no marker, LVS 10 of 10; top route 4: main deck no marker, LVS 12 of 13, the lane's inside open (the kit's extra rules left out at both levels) | lane sign-off, top sign-off |
| Mutants caught | at least 85% | lane 28 of 30, top 30 of 30 with the extra benches; the design's own bench alone catches 27 and 25 | mutant runs of both levels |

The runs are listed in [runs/index.rst](runs/index.rst), and each figure names its run there. The bench figures come from sign-off's function checks on the top, and the mutant figures from the whole sign-off run of each level (the lane's) and from a mutant run of the top with this pass's benches. The top's figures after routing rest on the routed lane's own LEF and Liberty, those of top route 4 on lane route 3's.

## RTL freeze

The RTL is frozen at the commit that contains this update. A later change to it needs a reason from a report, a review finding or a failing test. At the freeze the lane is 1,400 x 1,357.02 um and the die 5,800 x 1,678.32 um (9,734,256 um2). Two changes came after the freeze, each for a failing gate-level run, and both are described in the plan's RTL freeze section. The first touches only the lane's assertions. The second enables three clock gates of the top while the core reset is asserted, so that a reset held low from power-up also reaches the flops behind them in simulation.

## Status

The design is not signed off. Both levels are routed to GDS with no router or antenna violations, and the testbench passes all eight runs with 16.00 pixels a cycle and 847 cycles of latency on every lane. The lane's whole sign-off run on lane route 3 ended `SIGNOFF OPEN`, with 26 checks passing, among them equivalence, gate simulation, mutants, power, IR drop, DRC (main deck) and LVS. The top's whole run on top route 4 passed its timing, electrical, clock, gate-simulation, equivalence, power, IR-drop and mutant checks (30 of 30, 50 of 50 over both draws); its DRC (main deck) found no marker, and the run ended `SIGNOFF OPEN` with 28 checks passing, levels and the lane's inside in LVS open. Flat timing meets the 5.1 ns insertion limit (4.961 ns) and holds every hop between the levels. `make hold-check` (lane 1.81%, top 6.62%) and `make scan-sim` (2 lane chains and 11 top chains, 5,202 shifts, no mismatch) pass on these layouts; `make xsim` passed on this RTL in the previous pass and was not run again.

Open (see `signoff/pending`):

- The lane misses setup by 0.017 ns on one endpoint and hold by 0.091 ns at the fast corner on 15 endpoints, mostly scan hops, and 19 clock pins behind the row coefficient unit's clock gates reach 334 ps of slew at the typical corner against 150 ps. The lane's ECO stage makes the edits (one resize and 39 delay cells), but its incremental route stops with DRT-1010 on wires that meet the banks' pins off the track grid, so the stage is off and the routed lane goes to GDS as it is. See the lane route 3 record.
- The lane's tree is built on placement estimates, while no vertical layer crosses a bank, so global routes read the clock and data nets round the bank column as long detours. The flow answers with a setup margin in the tree stage and a small hold margin at global route; a tree that avoids the crossings would remove the cause.
- Mutants pass at both levels only with the extra benches (lane 28 of 30, top 30 of 30), which a release does not count. The design's own bench catches 27 of 30 in the lane and 25 of 30 in the top, so a release run would fail the top's mutant check.
- The levels check and the lane's inside in the top's LVS wait for a passing whole run of the lane.
- The kit's extra DRC rules are left out of both levels' sign-off, as a release leaves them out above 10,000 cells. They found no marker on the lane's first routed GDS and did not finish on the top in two hours.
- The top fills 22.5% of its area outside the lanes against the required 52%, because the strip's height is set by the coefficient memory.
- The block comes to about 135,000 cells without buffers against the requirements' 81,000, at the only setting of `LANE_COLUMNS` (4) that gives 16 pixels a cycle. See the Sizes and cell counts section of the plan.

## Building

You need the tools below on the path, with `FLOW_HOME` set to OpenROAD-flow-scripts' `flow` folder, `PDK_ROOT` to the PDK and `PYTHON_EXE` to a Python with the `klayout` module.

| Command | What it does |
|---|---|
| `make` | builds the lane through routing, its post-route ECO stage (which passes the routed lane through unless `LANE_ECO_APPLY=1`), GDS, LEF and Liberty, and the top through routing and GDS, under `build/` |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on the top, the lane through placement with its floorplan check, and `signoff run --early` on the placed lane and the synthesized top |
| `make signoff` | builds both levels, runs the sign-off command on the lane and then on the top, and then the project's checks (`xsim`, `scan-sim`, `hold-check`, `flat-timing` and the floorplan check on both routed databases); it takes hours and fails if any step fails |
| `make flat-timing` | times the top and its four lanes flat, once the routed views exist |
| `make xsim`, `make scan-sim`, `make hold-check` | the four-state simulation, the scan shift simulation through all 11 chains and the hold-buffer share |
| `make handoff` | writes the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/handoff/` from the routed databases, and checks the merged GDS |
| `make bus-plan` | writes the bus plan table, `doc/bus_plan.csv`, from the routed databases and the last flat timing run |
| `make handoff-selftest` | runs the GDS merge and its check on small good and bad layouts |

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
