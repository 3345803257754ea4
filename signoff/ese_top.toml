include = "signoff/ese_top.limits.toml"
design = "design.json"

# Power runs by -D: the idle and shift runs of the bench, each with its own
# FIGURE window (idle_start_ns and idle_end_ns, shift_start_ns and
# shift_end_ns), shift in its own mode
[vars]
power_workload = "test=workload"
power_mode = "func"
power_from = "search_start_ns"
power_to = "search_end_ns"

[files]
synth = "build/ese_top/1_synth.v"
odb = "build/ese_top/6_final.odb"
gds = "build/ese_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ese_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ese_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ese_top/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's functional flops after synthesis, with SE on scan_en and SI on their own QN until the chains are stitched, which puts the top's segments between scan_in and the tiles"

# Port budgets that the specification leaves to the implementation. The
# pattern sequencer and the tester's clock control sample pat_batch,
# pat_batch_valid and scan_phase in the pin-electronics slice on the same clk
# edge as the verniers, so these get the verniers' 500 ps.
[[timing.port]]
name = "pat_batch*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_phase"
output_ns = [0.0, 0.5]

# In shift the tester drives and samples the pin bus with the functional
# budgets, as it does in capture
[[timing.port]]
name = "pat_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cmp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "strobe_*"
modes = ["shift"]
output_ns = [0.0, 0.5]

# In test modes AHB-Lite runs on the top's pulse with its functional budgets
[[timing.port]]
name = "ahb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan_in reaches no register while scan_en is low, and scan_out is not read
# in functional mode. In capture the chains keep their shift budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 2.0]

# Crossings. hclk and clk are asynchronous in functional mode. In the test
# modes the fabric registers run on the top's pulse, so only rst_n crosses.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test modes rst_n bypasses the synchronizer through the scan_mode muxes, and the tester changes it only while clk is stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_q"]
modes = ["func"]
reason = "the core reset is asynchronous and reaches only the two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_q", "u_cdc.ack_q", "u_reset_sync.ready_count_q[3]", "u_regs.irq"]
modes = ["func"]
reason = "the request flag, ack, core_ready and the interrupt level cross through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.core_addr", "u_cdc.core_write", "u_cdc.core_size_ok", "u_cdc.core_wdata"]
modes = ["func"]
reason = "the request word is held in fabric registers while the request flag is up, and the core reads it only behind the synchronized flag"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.fabric_rdata", "u_cdc.fabric_error"]
modes = ["func"]
reason = "the response is held in core registers from ack until the request falls, and the fabric reads it only behind the synchronized ack"

[[crossing]]
scheme = "other"
from = ["u_tile_*.scan_out"]
modes = ["func", "capture"]
reason = "the placed tile's views give its chain outputs no arcs until its chains are stitched, so they read as unclocked; scan_out is sampled only in shift"

[[macro]]
name = "fakeram_256x128"

# The routed tile's views, one corner a session. The tile flow writes slow
# and fast views only, so the typical corner takes the slow one.
[[macro]]
name = "ese_tile"
lef = "build/ese_tile/views/ese_tile.lef"
gds = "build/ese_tile/6_final.gds"
lib = { slow = "build/ese_tile/views/ese_tile_slow.lib", typical = "build/ese_tile/views/ese_tile_slow.lib", fast = "build/ese_tile/views/ese_tile_fast.lib" }
report = "build/ese_tile/signoff_full/report.json"

# Power of the sustained search, without the table loads before it. The
# sources are the M9 straps under each bump's 16 um pad, four points along
# each. They are generated: the power grid stage writes them to
# build/ese_top/bump_sources.toml and scripts/bump_sources.py copies them here.
[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
sources.VDD = [
  ["M9", 20.526, 23.735], ["M9", 20.526, 27.735], ["M9", 20.526, 31.735], ["M9", 20.526, 35.735],
  ["M9", 30.216, 23.735], ["M9", 30.216, 27.735], ["M9", 30.216, 31.735], ["M9", 30.216, 35.735],
  ["M9", 20.526, 123.735], ["M9", 20.526, 127.735], ["M9", 20.526, 131.735], ["M9", 20.526, 135.735],
  ["M9", 30.216, 123.735], ["M9", 30.216, 127.735], ["M9", 30.216, 131.735], ["M9", 30.216, 135.735],
  ["M9", 20.526, 223.735], ["M9", 20.526, 227.735], ["M9", 20.526, 231.735], ["M9", 20.526, 235.735],
  ["M9", 30.216, 223.735], ["M9", 30.216, 227.735], ["M9", 30.216, 231.735], ["M9", 30.216, 235.735],
  ["M9", 70.525, 73.735], ["M9", 70.525, 77.735], ["M9", 70.525, 81.735], ["M9", 70.525, 85.735],
  ["M9", 80.216, 73.735], ["M9", 80.216, 77.735], ["M9", 80.216, 81.735], ["M9", 80.216, 85.735],
  ["M9", 70.525, 173.735], ["M9", 70.525, 177.735], ["M9", 70.525, 181.735], ["M9", 70.525, 185.735],
  ["M9", 80.216, 173.735], ["M9", 80.216, 177.735], ["M9", 80.216, 181.735], ["M9", 80.216, 185.735],
  ["M9", 120.525, 23.735], ["M9", 120.525, 27.735], ["M9", 120.525, 31.735], ["M9", 120.525, 35.735],
  ["M9", 130.216, 23.735], ["M9", 130.216, 27.735], ["M9", 130.216, 31.735], ["M9", 130.216, 35.735],
  ["M9", 120.525, 123.735], ["M9", 120.525, 127.735], ["M9", 120.525, 131.735], ["M9", 120.525, 135.735],
  ["M9", 130.216, 123.735], ["M9", 130.216, 127.735], ["M9", 130.216, 131.735], ["M9", 130.216, 135.735],
  ["M9", 120.525, 223.735], ["M9", 120.525, 227.735], ["M9", 120.525, 231.735], ["M9", 120.525, 235.735],
  ["M9", 130.216, 223.735], ["M9", 130.216, 227.735], ["M9", 130.216, 231.735], ["M9", 130.216, 235.735],
  ["M9", 170.525, 73.735], ["M9", 170.525, 77.735], ["M9", 170.525, 81.735], ["M9", 170.525, 85.735],
  ["M9", 180.216, 73.735], ["M9", 180.216, 77.735], ["M9", 180.216, 81.735], ["M9", 180.216, 85.735],
  ["M9", 170.525, 173.735], ["M9", 170.525, 177.735], ["M9", 170.525, 181.735], ["M9", 170.525, 185.735],
  ["M9", 180.216, 173.735], ["M9", 180.216, 177.735], ["M9", 180.216, 181.735], ["M9", 180.216, 185.735],
  ["M9", 220.525, 23.735], ["M9", 220.525, 27.735], ["M9", 220.525, 31.735], ["M9", 220.525, 35.735],
  ["M9", 230.216, 23.735], ["M9", 230.216, 27.735], ["M9", 230.216, 31.735], ["M9", 230.216, 35.735],
  ["M9", 220.525, 123.735], ["M9", 220.525, 127.735], ["M9", 220.525, 131.735], ["M9", 220.525, 135.735],
  ["M9", 230.216, 123.735], ["M9", 230.216, 127.735], ["M9", 230.216, 131.735], ["M9", 230.216, 135.735],
  ["M9", 220.525, 223.735], ["M9", 220.525, 227.735], ["M9", 220.525, 231.735], ["M9", 220.525, 235.735],
  ["M9", 230.216, 223.735], ["M9", 230.216, 227.735], ["M9", 230.216, 231.735], ["M9", 230.216, 235.735],
  ["M9", 270.526, 73.735], ["M9", 270.526, 77.735], ["M9", 270.526, 81.735], ["M9", 270.526, 85.735],
  ["M9", 280.216, 73.735], ["M9", 280.216, 77.735], ["M9", 280.216, 81.735], ["M9", 280.216, 85.735],
  ["M9", 270.526, 173.735], ["M9", 270.526, 177.735], ["M9", 270.526, 181.735], ["M9", 270.526, 185.735],
  ["M9", 280.216, 173.735], ["M9", 280.216, 177.735], ["M9", 280.216, 181.735], ["M9", 280.216, 185.735],
  ["M9", 320.526, 23.735], ["M9", 320.526, 27.735], ["M9", 320.526, 31.735], ["M9", 320.526, 35.735],
  ["M9", 330.216, 23.735], ["M9", 330.216, 27.735], ["M9", 330.216, 31.735], ["M9", 330.216, 35.735],
  ["M9", 320.526, 123.735], ["M9", 320.526, 127.735], ["M9", 320.526, 131.735], ["M9", 320.526, 135.735],
  ["M9", 330.216, 123.735], ["M9", 330.216, 127.735], ["M9", 330.216, 131.735], ["M9", 330.216, 135.735],
  ["M9", 320.526, 223.735], ["M9", 320.526, 227.735], ["M9", 320.526, 231.735], ["M9", 320.526, 235.735],
  ["M9", 330.216, 223.735], ["M9", 330.216, 227.735], ["M9", 330.216, 231.735], ["M9", 330.216, 235.735],
  ["M9", 370.526, 73.735], ["M9", 370.526, 77.735], ["M9", 370.526, 81.735], ["M9", 370.526, 85.735],
  ["M9", 380.216, 73.735], ["M9", 380.216, 77.735], ["M9", 380.216, 81.735], ["M9", 380.216, 85.735],
  ["M9", 370.526, 173.735], ["M9", 370.526, 177.735], ["M9", 370.526, 181.735], ["M9", 370.526, 185.735],
  ["M9", 380.216, 173.735], ["M9", 380.216, 177.735], ["M9", 380.216, 181.735], ["M9", 380.216, 185.735],
  ["M9", 420.526, 23.735], ["M9", 420.526, 27.735], ["M9", 420.526, 31.735], ["M9", 420.526, 35.735],
  ["M9", 430.216, 23.735], ["M9", 430.216, 27.735], ["M9", 430.216, 31.735], ["M9", 430.216, 35.735],
  ["M9", 420.526, 123.735], ["M9", 420.526, 127.735], ["M9", 420.526, 131.735], ["M9", 420.526, 135.735],
  ["M9", 430.216, 123.735], ["M9", 430.216, 127.735], ["M9", 430.216, 131.735], ["M9", 430.216, 135.735],
  ["M9", 420.526, 223.735], ["M9", 420.526, 227.735], ["M9", 420.526, 231.735], ["M9", 420.526, 235.735],
  ["M9", 430.216, 223.735], ["M9", 430.216, 227.735], ["M9", 430.216, 231.735], ["M9", 430.216, 235.735],
  ["M9", 470.526, 73.735], ["M9", 470.526, 77.735], ["M9", 470.526, 81.735], ["M9", 470.526, 85.735],
  ["M9", 480.216, 73.735], ["M9", 480.216, 77.735], ["M9", 480.216, 81.735], ["M9", 480.216, 85.735],
  ["M9", 470.526, 173.735], ["M9", 470.526, 177.735], ["M9", 470.526, 181.735], ["M9", 470.526, 185.735],
  ["M9", 480.216, 173.735], ["M9", 480.216, 177.735], ["M9", 480.216, 181.735], ["M9", 480.216, 185.735],
  ["M9", 520.525, 23.735], ["M9", 520.525, 27.735], ["M9", 520.525, 31.735], ["M9", 520.525, 35.735],
  ["M9", 530.216, 23.735], ["M9", 530.216, 27.735], ["M9", 530.216, 31.735], ["M9", 530.216, 35.735],
  ["M9", 520.525, 123.735], ["M9", 520.525, 127.735], ["M9", 520.525, 131.735], ["M9", 520.525, 135.735],
  ["M9", 530.216, 123.735], ["M9", 530.216, 127.735], ["M9", 530.216, 131.735], ["M9", 530.216, 135.735],
  ["M9", 520.525, 223.735], ["M9", 520.525, 227.735], ["M9", 520.525, 231.735], ["M9", 520.525, 235.735],
  ["M9", 530.216, 223.735], ["M9", 530.216, 227.735], ["M9", 530.216, 231.735], ["M9", 530.216, 235.735],
  ["M9", 570.525, 73.735], ["M9", 570.525, 77.735], ["M9", 570.525, 81.735], ["M9", 570.525, 85.735],
  ["M9", 580.216, 73.735], ["M9", 580.216, 77.735], ["M9", 580.216, 81.735], ["M9", 580.216, 85.735],
  ["M9", 570.525, 173.735], ["M9", 570.525, 177.735], ["M9", 570.525, 181.735], ["M9", 570.525, 185.735],
  ["M9", 580.216, 173.735], ["M9", 580.216, 177.735], ["M9", 580.216, 181.735], ["M9", 580.216, 185.735],
  ["M9", 620.525, 23.735], ["M9", 620.525, 27.735], ["M9", 620.525, 31.735], ["M9", 620.525, 35.735],
  ["M9", 630.216, 23.735], ["M9", 630.216, 27.735], ["M9", 630.216, 31.735], ["M9", 630.216, 35.735],
  ["M9", 620.525, 123.735], ["M9", 620.525, 127.735], ["M9", 620.525, 131.735], ["M9", 620.525, 135.735],
  ["M9", 630.216, 123.735], ["M9", 630.216, 127.735], ["M9", 630.216, 131.735], ["M9", 630.216, 135.735],
  ["M9", 620.525, 223.735], ["M9", 620.525, 227.735], ["M9", 620.525, 231.735], ["M9", 620.525, 235.735],
  ["M9", 630.216, 223.735], ["M9", 630.216, 227.735], ["M9", 630.216, 231.735], ["M9", 630.216, 235.735],
]
sources.VSS = [
  ["M9", 25.216, 73.735], ["M9", 25.216, 77.735], ["M9", 25.216, 81.735], ["M9", 25.216, 85.735],
  ["M9", 34.026, 73.735], ["M9", 34.026, 77.735], ["M9", 34.026, 81.735], ["M9", 34.026, 85.735],
  ["M9", 25.216, 173.735], ["M9", 25.216, 177.735], ["M9", 25.216, 181.735], ["M9", 25.216, 185.735],
  ["M9", 34.026, 173.735], ["M9", 34.026, 177.735], ["M9", 34.026, 181.735], ["M9", 34.026, 185.735],
  ["M9", 75.216, 23.735], ["M9", 75.216, 27.735], ["M9", 75.216, 31.735], ["M9", 75.216, 35.735],
  ["M9", 84.025, 23.735], ["M9", 84.025, 27.735], ["M9", 84.025, 31.735], ["M9", 84.025, 35.735],
  ["M9", 75.216, 123.735], ["M9", 75.216, 127.735], ["M9", 75.216, 131.735], ["M9", 75.216, 135.735],
  ["M9", 84.025, 123.735], ["M9", 84.025, 127.735], ["M9", 84.025, 131.735], ["M9", 84.025, 135.735],
  ["M9", 75.216, 223.735], ["M9", 75.216, 227.735], ["M9", 75.216, 231.735], ["M9", 75.216, 235.735],
  ["M9", 84.025, 223.735], ["M9", 84.025, 227.735], ["M9", 84.025, 231.735], ["M9", 84.025, 235.735],
  ["M9", 125.216, 73.735], ["M9", 125.216, 77.735], ["M9", 125.216, 81.735], ["M9", 125.216, 85.735],
  ["M9", 134.025, 73.735], ["M9", 134.025, 77.735], ["M9", 134.025, 81.735], ["M9", 134.025, 85.735],
  ["M9", 125.216, 173.735], ["M9", 125.216, 177.735], ["M9", 125.216, 181.735], ["M9", 125.216, 185.735],
  ["M9", 134.025, 173.735], ["M9", 134.025, 177.735], ["M9", 134.025, 181.735], ["M9", 134.025, 185.735],
  ["M9", 175.216, 23.735], ["M9", 175.216, 27.735], ["M9", 175.216, 31.735], ["M9", 175.216, 35.735],
  ["M9", 184.025, 23.735], ["M9", 184.025, 27.735], ["M9", 184.025, 31.735], ["M9", 184.025, 35.735],
  ["M9", 175.216, 123.735], ["M9", 175.216, 127.735], ["M9", 175.216, 131.735], ["M9", 175.216, 135.735],
  ["M9", 184.025, 123.735], ["M9", 184.025, 127.735], ["M9", 184.025, 131.735], ["M9", 184.025, 135.735],
  ["M9", 175.216, 223.735], ["M9", 175.216, 227.735], ["M9", 175.216, 231.735], ["M9", 175.216, 235.735],
  ["M9", 184.025, 223.735], ["M9", 184.025, 227.735], ["M9", 184.025, 231.735], ["M9", 184.025, 235.735],
  ["M9", 225.216, 73.735], ["M9", 225.216, 77.735], ["M9", 225.216, 81.735], ["M9", 225.216, 85.735],
  ["M9", 234.025, 73.735], ["M9", 234.025, 77.735], ["M9", 234.025, 81.735], ["M9", 234.025, 85.735],
  ["M9", 225.216, 173.735], ["M9", 225.216, 177.735], ["M9", 225.216, 181.735], ["M9", 225.216, 185.735],
  ["M9", 234.025, 173.735], ["M9", 234.025, 177.735], ["M9", 234.025, 181.735], ["M9", 234.025, 185.735],
  ["M9", 275.216, 23.735], ["M9", 275.216, 27.735], ["M9", 275.216, 31.735], ["M9", 275.216, 35.735],
  ["M9", 284.026, 23.735], ["M9", 284.026, 27.735], ["M9", 284.026, 31.735], ["M9", 284.026, 35.735],
  ["M9", 275.216, 123.735], ["M9", 275.216, 127.735], ["M9", 275.216, 131.735], ["M9", 275.216, 135.735],
  ["M9", 284.026, 123.735], ["M9", 284.026, 127.735], ["M9", 284.026, 131.735], ["M9", 284.026, 135.735],
  ["M9", 275.216, 223.735], ["M9", 275.216, 227.735], ["M9", 275.216, 231.735], ["M9", 275.216, 235.735],
  ["M9", 284.026, 223.735], ["M9", 284.026, 227.735], ["M9", 284.026, 231.735], ["M9", 284.026, 235.735],
  ["M9", 325.216, 73.735], ["M9", 325.216, 77.735], ["M9", 325.216, 81.735], ["M9", 325.216, 85.735],
  ["M9", 334.026, 73.735], ["M9", 334.026, 77.735], ["M9", 334.026, 81.735], ["M9", 334.026, 85.735],
  ["M9", 325.216, 173.735], ["M9", 325.216, 177.735], ["M9", 325.216, 181.735], ["M9", 325.216, 185.735],
  ["M9", 334.026, 173.735], ["M9", 334.026, 177.735], ["M9", 334.026, 181.735], ["M9", 334.026, 185.735],
  ["M9", 375.216, 23.735], ["M9", 375.216, 27.735], ["M9", 375.216, 31.735], ["M9", 375.216, 35.735],
  ["M9", 384.026, 23.735], ["M9", 384.026, 27.735], ["M9", 384.026, 31.735], ["M9", 384.026, 35.735],
  ["M9", 375.216, 123.735], ["M9", 375.216, 127.735], ["M9", 375.216, 131.735], ["M9", 375.216, 135.735],
  ["M9", 384.026, 123.735], ["M9", 384.026, 127.735], ["M9", 384.026, 131.735], ["M9", 384.026, 135.735],
  ["M9", 375.216, 223.735], ["M9", 375.216, 227.735], ["M9", 375.216, 231.735], ["M9", 375.216, 235.735],
  ["M9", 384.026, 223.735], ["M9", 384.026, 227.735], ["M9", 384.026, 231.735], ["M9", 384.026, 235.735],
  ["M9", 425.216, 73.735], ["M9", 425.216, 77.735], ["M9", 425.216, 81.735], ["M9", 425.216, 85.735],
  ["M9", 434.026, 73.735], ["M9", 434.026, 77.735], ["M9", 434.026, 81.735], ["M9", 434.026, 85.735],
  ["M9", 425.216, 173.735], ["M9", 425.216, 177.735], ["M9", 425.216, 181.735], ["M9", 425.216, 185.735],
  ["M9", 434.026, 173.735], ["M9", 434.026, 177.735], ["M9", 434.026, 181.735], ["M9", 434.026, 185.735],
  ["M9", 475.216, 23.735], ["M9", 475.216, 27.735], ["M9", 475.216, 31.735], ["M9", 475.216, 35.735],
  ["M9", 484.026, 23.735], ["M9", 484.026, 27.735], ["M9", 484.026, 31.735], ["M9", 484.026, 35.735],
  ["M9", 475.216, 123.735], ["M9", 475.216, 127.735], ["M9", 475.216, 131.735], ["M9", 475.216, 135.735],
  ["M9", 484.026, 123.735], ["M9", 484.026, 127.735], ["M9", 484.026, 131.735], ["M9", 484.026, 135.735],
  ["M9", 475.216, 223.735], ["M9", 475.216, 227.735], ["M9", 475.216, 231.735], ["M9", 475.216, 235.735],
  ["M9", 484.026, 223.735], ["M9", 484.026, 227.735], ["M9", 484.026, 231.735], ["M9", 484.026, 235.735],
  ["M9", 525.216, 73.735], ["M9", 525.216, 77.735], ["M9", 525.216, 81.735], ["M9", 525.216, 85.735],
  ["M9", 534.025, 73.735], ["M9", 534.025, 77.735], ["M9", 534.025, 81.735], ["M9", 534.025, 85.735],
  ["M9", 525.216, 173.735], ["M9", 525.216, 177.735], ["M9", 525.216, 181.735], ["M9", 525.216, 185.735],
  ["M9", 534.025, 173.735], ["M9", 534.025, 177.735], ["M9", 534.025, 181.735], ["M9", 534.025, 185.735],
  ["M9", 575.216, 23.735], ["M9", 575.216, 27.735], ["M9", 575.216, 31.735], ["M9", 575.216, 35.735],
  ["M9", 584.025, 23.735], ["M9", 584.025, 27.735], ["M9", 584.025, 31.735], ["M9", 584.025, 35.735],
  ["M9", 575.216, 123.735], ["M9", 575.216, 127.735], ["M9", 575.216, 131.735], ["M9", 575.216, 135.735],
  ["M9", 584.025, 123.735], ["M9", 584.025, 127.735], ["M9", 584.025, 131.735], ["M9", 584.025, 135.735],
  ["M9", 575.216, 223.735], ["M9", 575.216, 227.735], ["M9", 575.216, 231.735], ["M9", 575.216, 235.735],
  ["M9", 584.025, 223.735], ["M9", 584.025, 227.735], ["M9", 584.025, 231.735], ["M9", 584.025, 235.735],
  ["M9", 625.216, 73.735], ["M9", 625.216, 77.735], ["M9", 625.216, 81.735], ["M9", 625.216, 85.735],
  ["M9", 634.025, 73.735], ["M9", 634.025, 77.735], ["M9", 634.025, 81.735], ["M9", 634.025, 85.735],
  ["M9", 625.216, 173.735], ["M9", 625.216, 177.735], ["M9", 625.216, 181.735], ["M9", 625.216, 185.735],
  ["M9", 634.025, 173.735], ["M9", 634.025, 177.735], ["M9", 634.025, 181.735], ["M9", 634.025, 185.735],
]
