# Top-level sign-off
include = "signoff/aw_top.limits.toml"
design = "design.json"

[vars]
top = "build/aw_top"
lane = "build/aw_lane"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The kit's extra rules run flat on one core, and on this 9.7 mm2 die they had not ended after two
# hours. At over 10,000 cells the release leaves them out too. The lane's own run keeps them.
[decks]
extra_rules = false

# Internal checks, around the same bench, on the kit's clock gates and memories: gated clocks rise
# only with their clock, lanes take no beat in core reset, every bank pair is written once for each
# beat that its lane keeps, a read-data register loads only after its bank's read, and no memory
# port reads and writes at one edge. This bench counts for coverage and mutants but not at a
# release, where the design's own bench alone is judged.
[[extra_bench]]
top = "aw_inner_tb"
files = ["tb/aw_tb.sv", "tb/aw_inner_tb.sv"]
plusargs = ["+test=core_reset", "+test=apb"]

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/aw_top_func.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/aw_top_shift.sdc"]

# memories, the lanes' banks too
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# hardened lane, placed four times
[[macro]]
name = "aw_lane"
lef = "$lane/aw_lane.lef"
gds = "$lane/aw_lane.gds"
lib = { slow = "$lane/aw_lane_slow.lib", typical = "$lane/aw_lane_typ.lib", fast = "$lane/aw_lane_fast.lib" }

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["bus_request"]
reason = "four-phase request from the APB half, taken by two flops in the core half"

[[crossing]]
scheme = "synchroniser"
from = ["bus_acknowledge"]
reason = "four-phase acknowledge from the core half, taken by two flops in the APB half"

[[crossing]]
scheme = "qualified"
from = ["bus_address", "bus_strobe", "apb_memory_write_data", "apb_memory_write"]
reason = "address, strobes, write data and direction of the request (the last two under the names of the memory bus that they feed unchanged), loaded only as req rises and held until the core half has seen req fall, so they are stable whenever the synchronized req lets the core use them"

[[crossing]]
scheme = "qualified"
from = ["bus_read_data", "bus_error"]
reason = "loaded before acknowledge rises and held until req falls, and taken in the APB half only under the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers; rst_n also feeds the APB half's own copy of the core reset (u_apb_core_reset), a reset synchronizer on apb_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode drives every reset net from its port past the synchronizers, so shifting never resets a chain, and the tester holds both resets high while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains 8 to 10 after placement, and the top's scan outputs are tied low in the RTL"
