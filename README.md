# Madura-AW overlay alignment warper

Madura-AW sits between the rasterizer and the blanker driver of one 1,024-beamlet column of a multi-beam maskless writer. It fits a third-order overlay correction to each field's alignment marks and re-rasterizes the pixel stream through it at 16 pixels a cycle. It is built in IHP SG13G2 at 120 MHz as a top level, `aw_top`, and a hardened lane partition, `aw_lane`, placed four times.

![Placed top level: four lanes in a row, the memories and the top's logic in the strip above them](runs/aw_top_place.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 pixels a cycle | 16.00 | bench, workload run |
| Latency, raster in to warped out | at most 848 cycles, equal on all four lanes | 847 cycles, spread 0 | bench, workload run |
| Setup, every mode and corner, routed and extracted | clean | not run | |
| Setup, lane at placement (estimate) | clean | -0.649 ns, -2.130 ns at global route | lane placement 2 |
| Setup, top at placement, func (estimate) | clean | +0.495 ns, +0.699 ns at global route | top placement |
| Hold, every mode and corner | clean | not run | |
| Clock insertion, clk port to every flop and memory clock pin | at most 5.1 ns | not run | |
| Spread of arrivals at port registers | at most 0.8 ns | not run | |
| Hold buffers | under 10% of cell area | not run | |
| Static IR drop | 1.5% in the lane and 1.5% in the top | not run | |
| Starting utilization | 52% at both levels | lane 51.9%, top 19.8% | lane placement 2, top placement |
| Outline | rectangle of about 4:1 | 5,800.00 x 1,651.86 um, 3.51:1 | top placement |
| Channels between lanes | at most 40 um | 40 um | top placement |
| Size | about 81,000 cells and 19 memories | 130,590 cells without buffers, 19 memories | lane and top synthesis |
| DRC and LVS | clean, no waiver | not run | |

The physical figures come from the lane flow of commit d316976 and the top flow of commit b5636ca, and the runs are listed in [runs/index.rst](runs/index.rst). The bench figures come from the workload run of the testbench in `tb/aw_tb.sv`, which is still being completed.

## Status

The design is not signed off. The RTL of both levels is written, and the testbench's workload run gives the required throughput and an equal latency of 847 cycles on every lane. Both levels are floorplanned and placed, and both route globally without overflow.

Open:

- The lane misses setup at placement. A timing pass of the RTL that splits its wide additions is under way.
- No clock tree, detailed routing or extraction has been run, so hold, insertion, spread, hold buffers, IR drop, DRC and LVS are not measured.
- The top fills 19.8% of its area outside the lanes against the required 52%, because its logic is smaller than estimated, the band under the coefficient memory is taller and the lane is taller than planned. The figure stands in `signoff/pending`.
- With the test ports free, as the flow times them, the top's scan_en paths miss by 0.959 ns at placement.
- The block comes to about 130,600 cells without buffers against the requirements' 81,000, at the only setting of `LANE_COLUMNS` (4) that gives 16 pixels a cycle. See the Sizes and cell counts section of `doc/plan.rst`.
- The top's flow stops after placement, and `make signoff` is not yet in the Makefile.

## Building

You need the tools below on the path, with `FLOW_HOME` set to OpenROAD-flow-scripts' `flow` folder, `PDK_ROOT` to the PDK and `PYTHON_EXE` to a Python with the `klayout` module.

| Command | What it does |
|---|---|
| `make` | builds the lane through routing, GDS and views, and the top through placement, under `build/` |
| `make ci` | the test command: sign-off's lock, design and bench checks on the top, the lane through placement with its floorplan check, and `signoff run --early` on the placed lane and the synthesized top |
| `make signoff` | rebuilds both levels from a clean checkout and runs sign-off on each (not yet in the Makefile) |
| `make flat-timing` | times the top and its four lanes flat, once the routed views exist |

`.ci/run` installs `make` and `time` and calls `make ci`. A stage runs only when the content of its inputs has changed. Set `NUM_CORES` and `LANE_THREADS` to the threads you can spare.

## Tools

| Tool | Version used | Use |
|---|---|---|
| `signoff` (installed command) | as installed | sign-off checks, configured in `signoff/` |
| OpenROAD | 26Q2 | floorplan, grid, placement, timing |
| OpenROAD-flow-scripts | as installed | synthesis |
| Yosys, with `read_slang` built in | 0.69 | synthesis |
| Verilator | 5.046 | testbench |
| Icarus Verilog | 13.0 | scan shift simulation |
| KLayout | 0.30.8 | GDS and layout pictures |
| IHP SG13G2 PDK | as installed | cells and memories |
| Python 3 | as installed | flow stages and checks |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, bus plan, clocking, budgets and power
- `doc/interface.rst`: ports, registers, resets and every case where requests meet
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: the review findings and what covers them
- `runs/index.rst`: the runs table and the run records
