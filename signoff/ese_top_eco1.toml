# Release 1.1: the routed 1.0 top with the repeat-limit flag and the
# revision field added by a functional ECO. Every item of the 1.0 top holds
# here too, with the same locked limits. The frozen figures are held to the
# ECO's own bounds, which the specification derives in its change section.
include = "signoff/ese_top.limits.toml"
design = "build/eco1/design.json"

# Power runs by -D: the idle and shift runs of the bench, each with its own
# FIGURE window (idle_start_ns and idle_end_ns, shift_start_ns and
# shift_end_ns), shift in its own mode
[vars]
power_workload = "test=workload"
power_mode = "func"
power_from = "search_start_ns"
power_to = "search_end_ns"

# The patched synthesis, and the routed 1.0 top after the ECO stage
[files]
synth = "build/ese_top_eco1/1_synth.v"
odb = "build/ese_top_eco1/6_final.odb"
gds = "build/ese_top_eco1/6_final.gds"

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
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the top's functional flops after synthesis, with SE on scan_en and SI on their own QN until the chains are stitched, which puts the top's segments between scan_in and the tiles' scan_in pins; with scan_en low every tile register ignores its scan_in, as the tile's own equiv proves with scan_en = 0, so the tiles' scan_in pins are held at 0 for the comparison"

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

# The routed tile's views, one corner a session
[[macro]]
name = "ese_tile"
lef = "build/ese_tile/views/ese_tile.lef"
gds = "build/ese_tile/6_final.gds"
lib = { slow = "build/ese_tile/views/ese_tile_slow.lib", typical = "build/ese_tile/views/ese_tile_typical.lib", fast = "build/ese_tile/views/ese_tile_fast.lib" }
report = "build/ese_tile/signoff_full/report.json"

# ECO frozen against the released routed top
[frozen]
start = "build/ese_top/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.limit_q$_SDFFE_PP0P_"]
reason = "the flag's scan flop is a new sink of the top's clock tree, on the leaf buffer clkbuf_leaf_84_top_clk (net clknet_leaf_84_top_clk), the leaf of the nearest register on the top's root gate, which drives one more clock pin; the check reports the new sink alone and refuses a name that matches no change, so the leaf is named here; the run record gives the arrival shift of the leaf's other five sinks in every mode at SS and FF"

# The ECO's own bounds, derived in the change section of the specification:
# the difference's 66 cells and a repair allowance of 16 (fill is not
# counted), and its 66 nets, the 93 nets that take or lose a pin, two nets
# for each allowed repair buffer and a rip-up allowance of 48
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 82

[[goal]]
figure = "nets_rerouted"
max = 239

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
  ["M9", 30.966, 27.353], ["M9", 30.966, 31.353], ["M9", 30.966, 35.353], ["M9", 30.966, 39.353],
  ["M9", 40.216, 27.353], ["M9", 40.216, 31.353], ["M9", 40.216, 35.353], ["M9", 40.216, 39.353],
  ["M9", 30.966, 127.353], ["M9", 30.966, 131.353], ["M9", 30.966, 135.353], ["M9", 30.966, 139.353],
  ["M9", 40.216, 127.353], ["M9", 40.216, 131.353], ["M9", 40.216, 135.353], ["M9", 40.216, 139.353],
  ["M9", 80.966, 77.353], ["M9", 80.966, 81.353], ["M9", 80.966, 85.353], ["M9", 80.966, 89.353],
  ["M9", 90.216, 77.353], ["M9", 90.216, 81.353], ["M9", 90.216, 85.353], ["M9", 90.216, 89.353],
  ["M9", 80.966, 177.353], ["M9", 80.966, 181.353], ["M9", 80.966, 185.353], ["M9", 80.966, 189.353],
  ["M9", 90.216, 177.353], ["M9", 90.216, 181.353], ["M9", 90.216, 185.353], ["M9", 90.216, 189.353],
  ["M9", 130.966, 27.353], ["M9", 130.966, 31.353], ["M9", 130.966, 35.353], ["M9", 130.966, 39.353],
  ["M9", 140.216, 27.353], ["M9", 140.216, 31.353], ["M9", 140.216, 35.353], ["M9", 140.216, 39.353],
  ["M9", 130.966, 127.353], ["M9", 130.966, 131.353], ["M9", 130.966, 135.353], ["M9", 130.966, 139.353],
  ["M9", 140.216, 127.353], ["M9", 140.216, 131.353], ["M9", 140.216, 135.353], ["M9", 140.216, 139.353],
  ["M9", 180.966, 77.353], ["M9", 180.966, 81.353], ["M9", 180.966, 85.353], ["M9", 180.966, 89.353],
  ["M9", 190.216, 77.353], ["M9", 190.216, 81.353], ["M9", 190.216, 85.353], ["M9", 190.216, 89.353],
  ["M9", 180.966, 177.353], ["M9", 180.966, 181.353], ["M9", 180.966, 185.353], ["M9", 180.966, 189.353],
  ["M9", 190.216, 177.353], ["M9", 190.216, 181.353], ["M9", 190.216, 185.353], ["M9", 190.216, 189.353],
  ["M9", 230.966, 27.353], ["M9", 230.966, 31.353], ["M9", 230.966, 35.353], ["M9", 230.966, 39.353],
  ["M9", 240.216, 27.353], ["M9", 240.216, 31.353], ["M9", 240.216, 35.353], ["M9", 240.216, 39.353],
  ["M9", 230.966, 127.353], ["M9", 230.966, 131.353], ["M9", 230.966, 135.353], ["M9", 230.966, 139.353],
  ["M9", 240.216, 127.353], ["M9", 240.216, 131.353], ["M9", 240.216, 135.353], ["M9", 240.216, 139.353],
  ["M9", 280.966, 77.353], ["M9", 280.966, 81.353], ["M9", 280.966, 85.353], ["M9", 280.966, 89.353],
  ["M9", 290.216, 77.353], ["M9", 290.216, 81.353], ["M9", 290.216, 85.353], ["M9", 290.216, 89.353],
  ["M9", 280.966, 177.353], ["M9", 280.966, 181.353], ["M9", 280.966, 185.353], ["M9", 280.966, 189.353],
  ["M9", 290.216, 177.353], ["M9", 290.216, 181.353], ["M9", 290.216, 185.353], ["M9", 290.216, 189.353],
  ["M9", 330.966, 27.353], ["M9", 330.966, 31.353], ["M9", 330.966, 35.353], ["M9", 330.966, 39.353],
  ["M9", 340.216, 27.353], ["M9", 340.216, 31.353], ["M9", 340.216, 35.353], ["M9", 340.216, 39.353],
  ["M9", 330.966, 127.353], ["M9", 330.966, 131.353], ["M9", 330.966, 135.353], ["M9", 330.966, 139.353],
  ["M9", 340.216, 127.353], ["M9", 340.216, 131.353], ["M9", 340.216, 135.353], ["M9", 340.216, 139.353],
  ["M9", 380.966, 77.353], ["M9", 380.966, 81.353], ["M9", 380.966, 85.353], ["M9", 380.966, 89.353],
  ["M9", 390.216, 77.353], ["M9", 390.216, 81.353], ["M9", 390.216, 85.353], ["M9", 390.216, 89.353],
  ["M9", 380.966, 177.353], ["M9", 380.966, 181.353], ["M9", 380.966, 185.353], ["M9", 380.966, 189.353],
  ["M9", 390.216, 177.353], ["M9", 390.216, 181.353], ["M9", 390.216, 185.353], ["M9", 390.216, 189.353],
  ["M9", 430.966, 27.353], ["M9", 430.966, 31.353], ["M9", 430.966, 35.353], ["M9", 430.966, 39.353],
  ["M9", 440.216, 27.353], ["M9", 440.216, 31.353], ["M9", 440.216, 35.353], ["M9", 440.216, 39.353],
  ["M9", 430.966, 127.353], ["M9", 430.966, 131.353], ["M9", 430.966, 135.353], ["M9", 430.966, 139.353],
  ["M9", 440.216, 127.353], ["M9", 440.216, 131.353], ["M9", 440.216, 135.353], ["M9", 440.216, 139.353],
]
sources.VSS = [
  ["M9", 35.216, 77.353], ["M9", 35.216, 81.353], ["M9", 35.216, 85.353], ["M9", 35.216, 89.353],
  ["M9", 44.466, 77.353], ["M9", 44.466, 81.353], ["M9", 44.466, 85.353], ["M9", 44.466, 89.353],
  ["M9", 35.216, 177.353], ["M9", 35.216, 181.353], ["M9", 35.216, 185.353], ["M9", 35.216, 189.353],
  ["M9", 44.466, 177.353], ["M9", 44.466, 181.353], ["M9", 44.466, 185.353], ["M9", 44.466, 189.353],
  ["M9", 85.216, 27.353], ["M9", 85.216, 31.353], ["M9", 85.216, 35.353], ["M9", 85.216, 39.353],
  ["M9", 94.466, 27.353], ["M9", 94.466, 31.353], ["M9", 94.466, 35.353], ["M9", 94.466, 39.353],
  ["M9", 85.216, 127.353], ["M9", 85.216, 131.353], ["M9", 85.216, 135.353], ["M9", 85.216, 139.353],
  ["M9", 94.466, 127.353], ["M9", 94.466, 131.353], ["M9", 94.466, 135.353], ["M9", 94.466, 139.353],
  ["M9", 135.216, 77.353], ["M9", 135.216, 81.353], ["M9", 135.216, 85.353], ["M9", 135.216, 89.353],
  ["M9", 144.466, 77.353], ["M9", 144.466, 81.353], ["M9", 144.466, 85.353], ["M9", 144.466, 89.353],
  ["M9", 135.216, 177.353], ["M9", 135.216, 181.353], ["M9", 135.216, 185.353], ["M9", 135.216, 189.353],
  ["M9", 144.466, 177.353], ["M9", 144.466, 181.353], ["M9", 144.466, 185.353], ["M9", 144.466, 189.353],
  ["M9", 185.216, 27.353], ["M9", 185.216, 31.353], ["M9", 185.216, 35.353], ["M9", 185.216, 39.353],
  ["M9", 194.466, 27.353], ["M9", 194.466, 31.353], ["M9", 194.466, 35.353], ["M9", 194.466, 39.353],
  ["M9", 185.216, 127.353], ["M9", 185.216, 131.353], ["M9", 185.216, 135.353], ["M9", 185.216, 139.353],
  ["M9", 194.466, 127.353], ["M9", 194.466, 131.353], ["M9", 194.466, 135.353], ["M9", 194.466, 139.353],
  ["M9", 235.216, 77.353], ["M9", 235.216, 81.353], ["M9", 235.216, 85.353], ["M9", 235.216, 89.353],
  ["M9", 244.466, 77.353], ["M9", 244.466, 81.353], ["M9", 244.466, 85.353], ["M9", 244.466, 89.353],
  ["M9", 235.216, 177.353], ["M9", 235.216, 181.353], ["M9", 235.216, 185.353], ["M9", 235.216, 189.353],
  ["M9", 244.466, 177.353], ["M9", 244.466, 181.353], ["M9", 244.466, 185.353], ["M9", 244.466, 189.353],
  ["M9", 285.216, 27.353], ["M9", 285.216, 31.353], ["M9", 285.216, 35.353], ["M9", 285.216, 39.353],
  ["M9", 294.466, 27.353], ["M9", 294.466, 31.353], ["M9", 294.466, 35.353], ["M9", 294.466, 39.353],
  ["M9", 285.216, 127.353], ["M9", 285.216, 131.353], ["M9", 285.216, 135.353], ["M9", 285.216, 139.353],
  ["M9", 294.466, 127.353], ["M9", 294.466, 131.353], ["M9", 294.466, 135.353], ["M9", 294.466, 139.353],
  ["M9", 335.216, 77.353], ["M9", 335.216, 81.353], ["M9", 335.216, 85.353], ["M9", 335.216, 89.353],
  ["M9", 344.466, 77.353], ["M9", 344.466, 81.353], ["M9", 344.466, 85.353], ["M9", 344.466, 89.353],
  ["M9", 335.216, 177.353], ["M9", 335.216, 181.353], ["M9", 335.216, 185.353], ["M9", 335.216, 189.353],
  ["M9", 344.466, 177.353], ["M9", 344.466, 181.353], ["M9", 344.466, 185.353], ["M9", 344.466, 189.353],
  ["M9", 385.216, 27.353], ["M9", 385.216, 31.353], ["M9", 385.216, 35.353], ["M9", 385.216, 39.353],
  ["M9", 394.466, 27.353], ["M9", 394.466, 31.353], ["M9", 394.466, 35.353], ["M9", 394.466, 39.353],
  ["M9", 385.216, 127.353], ["M9", 385.216, 131.353], ["M9", 385.216, 135.353], ["M9", 385.216, 139.353],
  ["M9", 394.466, 127.353], ["M9", 394.466, 131.353], ["M9", 394.466, 135.353], ["M9", 394.466, 139.353],
  ["M9", 435.216, 77.353], ["M9", 435.216, 81.353], ["M9", 435.216, 85.353], ["M9", 435.216, 89.353],
  ["M9", 444.466, 77.353], ["M9", 444.466, 81.353], ["M9", 444.466, 85.353], ["M9", 444.466, 89.353],
  ["M9", 435.216, 177.353], ["M9", 435.216, 181.353], ["M9", 435.216, 185.353], ["M9", 435.216, 189.353],
  ["M9", 444.466, 177.353], ["M9", 444.466, 181.353], ["M9", 444.466, 185.353], ["M9", 444.466, 189.353],
]
