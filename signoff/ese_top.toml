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
reason = "scan flops replace the top's functional flops after synthesis, with SE on scan_en and SI on their own QN until the chains are stitched, which puts the top's segments between scan_in and the tiles' scan_in pins"

# AHB-Lite: HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and
# BUSY, which both get a zero-wait OKAY and no action
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ and SEQ alike and IDLE and BUSY alike, so only HTRANS[1] is read"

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
  ["M9", 30.216, 26.055], ["M9", 30.216, 30.055], ["M9", 30.216, 34.055], ["M9", 30.216, 38.055],
  ["M9", 40.216, 26.055], ["M9", 40.216, 30.055], ["M9", 40.216, 34.055], ["M9", 40.216, 38.055],
  ["M9", 30.216, 126.055], ["M9", 30.216, 130.055], ["M9", 30.216, 134.055], ["M9", 30.216, 138.055],
  ["M9", 40.216, 126.055], ["M9", 40.216, 130.055], ["M9", 40.216, 134.055], ["M9", 40.216, 138.055],
  ["M9", 80.216, 76.055], ["M9", 80.216, 80.055], ["M9", 80.216, 84.055], ["M9", 80.216, 88.055],
  ["M9", 90.216, 76.055], ["M9", 90.216, 80.055], ["M9", 90.216, 84.055], ["M9", 90.216, 88.055],
  ["M9", 80.216, 176.055], ["M9", 80.216, 180.055], ["M9", 80.216, 184.055], ["M9", 80.216, 188.055],
  ["M9", 90.216, 176.055], ["M9", 90.216, 180.055], ["M9", 90.216, 184.055], ["M9", 90.216, 188.055],
  ["M9", 130.216, 26.055], ["M9", 130.216, 30.055], ["M9", 130.216, 34.055], ["M9", 130.216, 38.055],
  ["M9", 140.216, 26.055], ["M9", 140.216, 30.055], ["M9", 140.216, 34.055], ["M9", 140.216, 38.055],
  ["M9", 130.216, 126.055], ["M9", 130.216, 130.055], ["M9", 130.216, 134.055], ["M9", 130.216, 138.055],
  ["M9", 140.216, 126.055], ["M9", 140.216, 130.055], ["M9", 140.216, 134.055], ["M9", 140.216, 138.055],
  ["M9", 180.216, 76.055], ["M9", 180.216, 80.055], ["M9", 180.216, 84.055], ["M9", 180.216, 88.055],
  ["M9", 190.216, 76.055], ["M9", 190.216, 80.055], ["M9", 190.216, 84.055], ["M9", 190.216, 88.055],
  ["M9", 180.216, 176.055], ["M9", 180.216, 180.055], ["M9", 180.216, 184.055], ["M9", 180.216, 188.055],
  ["M9", 190.216, 176.055], ["M9", 190.216, 180.055], ["M9", 190.216, 184.055], ["M9", 190.216, 188.055],
  ["M9", 230.216, 26.055], ["M9", 230.216, 30.055], ["M9", 230.216, 34.055], ["M9", 230.216, 38.055],
  ["M9", 240.216, 26.055], ["M9", 240.216, 30.055], ["M9", 240.216, 34.055], ["M9", 240.216, 38.055],
  ["M9", 230.216, 126.055], ["M9", 230.216, 130.055], ["M9", 230.216, 134.055], ["M9", 230.216, 138.055],
  ["M9", 240.216, 126.055], ["M9", 240.216, 130.055], ["M9", 240.216, 134.055], ["M9", 240.216, 138.055],
  ["M9", 280.216, 76.055], ["M9", 280.216, 80.055], ["M9", 280.216, 84.055], ["M9", 280.216, 88.055],
  ["M9", 290.216, 76.055], ["M9", 290.216, 80.055], ["M9", 290.216, 84.055], ["M9", 290.216, 88.055],
  ["M9", 280.216, 176.055], ["M9", 280.216, 180.055], ["M9", 280.216, 184.055], ["M9", 280.216, 188.055],
  ["M9", 290.216, 176.055], ["M9", 290.216, 180.055], ["M9", 290.216, 184.055], ["M9", 290.216, 188.055],
  ["M9", 330.216, 26.055], ["M9", 330.216, 30.055], ["M9", 330.216, 34.055], ["M9", 330.216, 38.055],
  ["M9", 340.216, 26.055], ["M9", 340.216, 30.055], ["M9", 340.216, 34.055], ["M9", 340.216, 38.055],
  ["M9", 330.216, 126.055], ["M9", 330.216, 130.055], ["M9", 330.216, 134.055], ["M9", 330.216, 138.055],
  ["M9", 340.216, 126.055], ["M9", 340.216, 130.055], ["M9", 340.216, 134.055], ["M9", 340.216, 138.055],
  ["M9", 380.216, 76.055], ["M9", 380.216, 80.055], ["M9", 380.216, 84.055], ["M9", 380.216, 88.055],
  ["M9", 390.216, 76.055], ["M9", 390.216, 80.055], ["M9", 390.216, 84.055], ["M9", 390.216, 88.055],
  ["M9", 380.216, 176.055], ["M9", 380.216, 180.055], ["M9", 380.216, 184.055], ["M9", 380.216, 188.055],
  ["M9", 390.216, 176.055], ["M9", 390.216, 180.055], ["M9", 390.216, 184.055], ["M9", 390.216, 188.055],
  ["M9", 430.216, 26.055], ["M9", 430.216, 30.055], ["M9", 430.216, 34.055], ["M9", 430.216, 38.055],
  ["M9", 440.216, 26.055], ["M9", 440.216, 30.055], ["M9", 440.216, 34.055], ["M9", 440.216, 38.055],
  ["M9", 430.216, 126.055], ["M9", 430.216, 130.055], ["M9", 430.216, 134.055], ["M9", 430.216, 138.055],
  ["M9", 440.216, 126.055], ["M9", 440.216, 130.055], ["M9", 440.216, 134.055], ["M9", 440.216, 138.055],
]
sources.VSS = [
  ["M9", 35.216, 76.055], ["M9", 35.216, 80.055], ["M9", 35.216, 84.055], ["M9", 35.216, 88.055],
  ["M9", 35.216, 176.055], ["M9", 35.216, 180.055], ["M9", 35.216, 184.055], ["M9", 35.216, 188.055],
  ["M9", 85.216, 26.055], ["M9", 85.216, 30.055], ["M9", 85.216, 34.055], ["M9", 85.216, 38.055],
  ["M9", 85.216, 126.055], ["M9", 85.216, 130.055], ["M9", 85.216, 134.055], ["M9", 85.216, 138.055],
  ["M9", 135.216, 76.055], ["M9", 135.216, 80.055], ["M9", 135.216, 84.055], ["M9", 135.216, 88.055],
  ["M9", 135.216, 176.055], ["M9", 135.216, 180.055], ["M9", 135.216, 184.055], ["M9", 135.216, 188.055],
  ["M9", 185.216, 26.055], ["M9", 185.216, 30.055], ["M9", 185.216, 34.055], ["M9", 185.216, 38.055],
  ["M9", 185.216, 126.055], ["M9", 185.216, 130.055], ["M9", 185.216, 134.055], ["M9", 185.216, 138.055],
  ["M9", 235.216, 76.055], ["M9", 235.216, 80.055], ["M9", 235.216, 84.055], ["M9", 235.216, 88.055],
  ["M9", 235.216, 176.055], ["M9", 235.216, 180.055], ["M9", 235.216, 184.055], ["M9", 235.216, 188.055],
  ["M9", 285.216, 26.055], ["M9", 285.216, 30.055], ["M9", 285.216, 34.055], ["M9", 285.216, 38.055],
  ["M9", 285.216, 126.055], ["M9", 285.216, 130.055], ["M9", 285.216, 134.055], ["M9", 285.216, 138.055],
  ["M9", 335.216, 76.055], ["M9", 335.216, 80.055], ["M9", 335.216, 84.055], ["M9", 335.216, 88.055],
  ["M9", 335.216, 176.055], ["M9", 335.216, 180.055], ["M9", 335.216, 184.055], ["M9", 335.216, 188.055],
  ["M9", 385.216, 26.055], ["M9", 385.216, 30.055], ["M9", 385.216, 34.055], ["M9", 385.216, 38.055],
  ["M9", 385.216, 126.055], ["M9", 385.216, 130.055], ["M9", 385.216, 134.055], ["M9", 385.216, 138.055],
  ["M9", 435.216, 76.055], ["M9", 435.216, 80.055], ["M9", 435.216, 84.055], ["M9", 435.216, 88.055],
  ["M9", 435.216, 176.055], ["M9", 435.216, 180.055], ["M9", 435.216, 184.055], ["M9", 435.216, 188.055],
]
