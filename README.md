# Madura-AW overlay alignment warper

Madura-AW sits between the rasterizer and the blanker driver of one 1,024-beamlet column of a multi-beam maskless writer. It fits a third-order overlay correction to each field's alignment marks and re-rasterizes the pixel stream through it at 16 pixels a cycle. It is built in IHP SG13G2 at 120 MHz as a top level, `aw_top`, and a hardened lane partition, `aw_lane`, placed four times.

![Top level: four lanes in a row, the memories and the top's logic in the strip above them](runs/aw_top_route.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 pixels a cycle | 16.00 | bench, workload run |
| Latency, raster in to warped out | at most 848 cycles, equal on all four lanes | 847 cycles, spread 0 | bench, workload run |
| Setup, lane, routed and extracted | clean | -1.073 ns at slow in the flow (TNS -23.3 ns), -1.859 ns in sign-off on 172 endpoints | lane route, lane sign-off |
| Setup, top, routed and extracted | clean | -0.352 ns at slow on 3 endpoints in the fit's y multiplier (sign-off, func); -0.960 ns before the reset bound was corrected | top sign-off, top route |
| Hold, lane | clean | -0.084 ns slow, -0.038 ns fast (rst_n into the reset synchronizer) | lane route |
| Hold, top | clean | +0.123 ns slow, +0.064 ns fast | top route |
| Flat setup and hold across both levels | clean | func: setup -1.073 ns slow (137 endpoints), hold +0.077 ns slow and +0.021 ns fast, every hop held; latest insertion 5.342 ns | flat timing |
| Clock insertion, clk port to every flop and memory clock pin | at most 5.1 ns | 5.342 ns at the latest lane register in flat timing (late, derated); the top's own flow gave top flops 4.595 to 4.985 ns and lane registers 3.797 to 5.075 ns by midpoint arrival (slow) | flat timing, top route |
| Spread of arrivals at port registers | at most 0.8 ns | top 0.278 ns, lane 0.285 ns (slow) | top route, lane route |
| Hold buffers | under 10% of cell area | lane 3.96% (routed), top 4.25% (clock tree) | lane route, `make hold-check` |
| Static IR drop | 1.5% in the lane and 1.5% in the top | not measured | |
| Starting utilization | 52% at both levels | lane 51.9%, top 19.2% | lane placement 3, top route |
| Outline | rectangle of about 4:1 | 5,800.00 x 1,678.32 um, 3.46:1 | top route |
| Channels between lanes | at most 40 um | 40 um | top route |
| Size | about 81,000 cells and 19 memories | 135,182 cells without buffers, 19 memories | lane and top synthesis |
| Router violations | 0 | 0 in the lane and the top | lane route, top route |
| DRC and LVS | clean, no waiver | lane: LVS pass, DRC main deck no marker, extra rules not finished; top: LVS 12 of 13 (the lane's inside waits for a whole lane run), DRC not finished | lane sign-off, top sign-off |
| Mutants caught | at least 85% | 83% (25 of 30) | top sign-off |

The physical figures come from the flows of commit 2a57a71 on the RTL of commit 2a7fae5, and the runs are listed in [runs/index.rst](runs/index.rst). The bench and mutant figures come from sign-off's function checks on the top. The top's figures after routing rest on the routed lane's own LEF and Liberty.

## RTL freeze

The RTL is frozen at the commit that contains this update. A later change to it needs a reason from a report, a review finding or a failing test. At the freeze the lane is 1,400 x 1,357.02 um and the die 5,800 x 1,678.32 um (9,734,256 um2). One change, made after the layouts were built for a failing gate-level run, touches only the assertions of three lane files: each check is armed once the reset has been seen, because the state that it reads starts unknown. It changes no logic.

## Status

The design is not signed off. Both levels are routed to GDS with no router or antenna violations, the lane's LEF and per-corner Liberty are built, and the testbench passes all eight runs with 16.00 pixels a cycle and 847 cycles of latency on every lane. The spread at the port registers and the hold-buffer share meet their targets, and every hop between lanes holds in flat timing. Clock insertion misses 5.1 ns by 0.24 ns at the latest lane registers in flat timing. The project's own checks pass: `make xsim`, `make scan-sim` on the clock-tree databases of both levels, `make hold-check`, and `scripts/check_floorplan.py` on the placed lane.

Open (see `signoff/pending`):

- The lane misses setup after extraction by 1.073 ns in the flow and 1.859 ns in sign-off, in control logic of `u_lane_seq` that was placed in the odd bank band.
- The lane misses the removal check from rst_n into its reset synchronizer, and has slew, capacitance and fanout misses in sign-off.
- The top misses setup by 0.352 ns at the slow corner on 3 endpoints in the fit's y multiplier. Its rst_n paths missed by 0.960 ns until the reset bound in the func constraints was made to count from the budget point that follows the tree.
- No whole sign-off run finished on either level in this pass. The first whole runs stopped before DRC, and the remaining checks were run on their own. The lane's bench and coverage then passed, and the top's crossings, rtl, equivalence and gate simulation (16 of 16) passed. See the sign-off records in `runs/` for DRC and LVS.
- Mutants are caught at 83% against 85%. The five survivors were shown to change no port.
- The top fills 22.1% of its area outside the lanes (19.2% at the floorplan) against the required 52%, because the strip's height is set by the coefficient memory.
- The flat timing script has run only on placement estimates, where it fails as expected with ideal clocks.
- The block comes to about 135,000 cells without buffers against the requirements' 81,000, at the only setting of `LANE_COLUMNS` (4) that gives 16 pixels a cycle. See the Sizes and cell counts section of the plan.

## Building

You need the tools below on the path, with `FLOW_HOME` set to OpenROAD-flow-scripts' `flow` folder, `PDK_ROOT` to the PDK and `PYTHON_EXE` to a Python with the `klayout` module.

| Command | What it does |
|---|---|
| `make` | builds the lane through routing, GDS, LEF and Liberty, and the top through routing and GDS, under `build/` |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks on the top, the lane through placement with its floorplan check, and `signoff run --early` on the placed lane and the synthesized top |
| `make signoff` | builds both levels, runs the sign-off command on the lane and then on the top, and then the project's checks (`xsim`, `scan-sim`, `hold-check`, `flat-timing` and the floorplan check on both routed databases); it takes hours and fails if any step fails |
| `make flat-timing` | times the top and its four lanes flat, once the routed views exist |
| `make xsim`, `make scan-sim`, `make hold-check` | the four-state simulation, the scan shift simulation through all 11 chains and the hold-buffer share |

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
