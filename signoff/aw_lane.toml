# Lane partition sign-off
include = "signoff/aw_lane.limits.toml"
design = "designs/aw_lane.json"

[vars]
lane = "build/aw_lane"

[files]
synth = "$lane/1_synth.v"
odb = "$lane/7_eco.odb"
gds = "$lane/aw_lane.gds"

# The kit's extra rules run flat on one core and take about 3.5 hours on the lane. At over 10,000
# cells the release leaves them out too. They found no marker on lane route 4's GDS.
[decks]
extra_rules = false

# Lane port checks, around the top's bench: every lane's valid and start-of-field outputs are
# clear as soon as rst_n falls, in a core reset that lands on a field's first warped beat. The
# bench reaches the lanes' ports by name, which the lane's netlist keeps. It counts for coverage
# and mutants but not at a release, where the design's own bench alone is judged.
[[extra_bench]]
top = "aw_lane_tb"
files = ["rtl/aw_sync.sv", "rtl/aw_sram_1p_256x32.sv", "rtl/aw_sram_1p_512x64.sv", "rtl/aw_top.sv", "rtl/aw_ingress.sv",
         "rtl/aw_egress.sv", "rtl/aw_field_seq.sv", "rtl/aw_fit.sv", "rtl/aw_mac.sv", "rtl/aw_mark_port.sv",
         "rtl/aw_apb_if.sv", "rtl/aw_regs.sv", "tb/aw_tb.sv", "tb/aw_lane_tb.sv"]
plusargs = ["+test=core_reset +reset_at=first_beat"]

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/aw_lane_func.sdc"]
vars = { HOLD_TEST_PORTS = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/aw_lane_shift.sdc"]

# hop budgets, derived in the lane's functional constraints
[[timing.port]]
name = ["w_rin_*"]
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["e_rin_*"]
modes = ["func"]
output_ns = [-0.5, 3.8]

[[timing.port]]
name = ["w_wout_*"]
modes = ["func"]
input_ns = [-0.5, 3.8]

[[timing.port]]
name = ["e_wout_*"]
modes = ["func"]
output_ns = [0.0, 5.1]

# The reset copy comes from the top's core reset synchronizer, a register and a wire of at least
# the strip's depth away, so it never arrives sooner than 0.2 ns after the lane's mean clock. The
# first sign-off run of the lane found removal 0.041 ns short at its synchronizer with 0.0 ns.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.2, 4.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.2, 20.5]

# north ports, from the strip
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.5]
output_ns = [0.0, 20.5]
driver = "sg13g2_buf_4"
load_ff = 20

# line-buffer banks
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, which the lane's bench (the top's) simulates
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# reset and static inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset from the top is synchronized again inside the lane, and released to every lane register by two flops on the lane's own clock tree"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode drives the lane's reset net from its port past the synchronizer, so shifting never resets a chain, and the tester holds the reset high while it shifts"

[[crossing]]
scheme = "static"
from = ["lane_index"]
reason = "tied to the lane's number in the top, so it never changes while the clock runs"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after placement, and the scan outputs are tied low in the RTL"
