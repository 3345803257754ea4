include = "signoff/ese_tile.limits.toml"
design = "designs/ese_tile.json"

[files]
synth = "build/ese_tile/1_synth.v"
odb = "build/ese_tile/6_final.odb"
gds = "build/ese_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ese_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ese_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ese_tile/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after synthesis, and the chains are stitched into scan_in and scan_out after placement (scripts/check_chains.tcl traces them)"

# Tile port budgets. Each is the top's figure, the top's own path to the tile
# pin and the 50 ps window between the top's registers and the tile's, as
# derived beside each budget in the tile's SDC.
[[timing.port]]
name = "pat_tag*"
input_ns = [-0.04, 0.54]

[[timing.port]]
name = "cmp_result*"
input_ns = [-0.04, 0.54]

[[timing.port]]
name = "strobe_code*"
output_ns = [-0.04, 0.59]

[[timing.port]]
name = "seq_*"
input_ns = [-0.03, 0.45]
output_ns = [-0.05, 0.45]

[[timing.port]]
name = "load_*"
input_ns = [-0.03, 0.45]

[[timing.port]]
name = "unload_*"
input_ns = [-0.03, 0.45]
output_ns = [-0.05, 0.45]

[[timing.port]]
name = "rst_n"
input_ns = [-0.03, 0.45]

[[timing.port]]
name = "scan_en"
input_ns = [-0.03, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.03, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.05, 0.45]

# In shift and capture the top's chain segment launches 1 to 4 ns ahead of the tile's pulse
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.97, 4.3]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.35]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The top's SRAMs, for the top-level bench that tests the tile where it stands
[[macro]]
name = "fakeram_256x128"

# Power of the sustained search in the top's bench, without the table loads
# before it, as at the top. The idle and shift runs come from -D, each with
# its own FIGURE window (idle_start_ns and idle_end_ns, shift_start_ns and
# shift_end_ns), shift in its own mode.
[vars]
power_workload = "test=workload"
power_mode = "func"
power_from = "search_start_ns"
power_to = "search_end_ns"

[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
