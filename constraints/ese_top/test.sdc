# ese_top shift and capture: staggered pulses from the root gates (ps, fF)

source constraints/ese_top/common.sdc

# Root gates
# A tile's root gate is the clock gate found by walking back from its clk pin
# through any buffers, so the search also works once the tree is built. The
# top's root gate is the other clock gate fed from the clk port without a
# gate in between.
proc driving_gate {pin} {
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [get_full_name $inputs]
  }
}

set tile_gates {}
for {set tile 0} {$tile < 8} {incr tile} {
  set gate [driving_gate u_tile_$tile/clk]
  if {$gate eq ""} {
    error "no root gate drives u_tile_$tile/clk"
  }
  lappend tile_gates $gate
}

set top_gate ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  if {$name ni $tile_gates && [driving_gate $name/CLK] eq ""} {
    set top_gate $name
  }
}
if {$top_gate eq ""} {
  error "no root gate drives the top's registers"
}

# Shift clocks
# The phase counter opens group g (tiles g and (g + 2) % 4 + 4) in phase g and
# the top in phase 4, and each gate passes the clk edge that ends its phase.
# Counted on clk's edges (1 rising at 0 ns, 2 falling at 0.5 ns, 3 rising at
# 1 ns), group g passes edges 2g + 1 and 2g + 2 and next rises at 2g + 11, five
# cycles later. The top follows group 3 and passes edges 9 and 10.
set groups {{0 6} {1 7} {2 4} {3 5}}
for {set group 0} {$group < 4} {incr group} {
  set gate_outputs {}
  foreach tile [lindex $groups $group] {
    lappend gate_outputs [lindex $tile_gates $tile]/GCLK
  }
  # Generated clock of group $group at its two tiles' root gate outputs
  create_generated_clock -name clk_shift_g$group -source [get_ports clk] \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 11}]] \
    [get_pins $gate_outputs]
}

# Generated clock of the top's registers at the top's root gate output
create_generated_clock -name clk_shift_top -source [get_ports clk] -edges {9 10 19} \
  [get_pins $top_gate/GCLK]

set shift_clocks [get_clocks {clk_shift_g0 clk_shift_g1 clk_shift_g2 clk_shift_g3 clk_shift_top}]
set_clock_uncertainty -setup 30 $shift_clocks
set_clock_uncertainty -hold 8 $shift_clocks

source /opt/signoff/sdc.tcl

# Pattern sequencer, comparators and verniers
# In test modes the tester drives and samples the pin bus in step with the
# top's pulse, which the fabric registers share, so the budgets count from
# the top's registers.
set top [at_mean_arrival clk_shift_top]
set pin_inputs [get_ports {pat_tag[*] cmp_result[*] pat_repeat_end}]
set_input_delay {*}$top -max 450 $pin_inputs
set_input_delay {*}$top -min 0 $pin_inputs
set_output_delay {*}$top -max 500 [get_ports {strobe_code[*]}]
set_output_delay {*}$top -min 0 [get_ports {strobe_code[*]}]
set_output_delay {*}$top -max 500 [get_ports {pat_batch[*] pat_batch_valid}]
set_output_delay {*}$top -min 0 [get_ports {pat_batch[*] pat_batch_valid}]

# scan_phase comes from a register on the ungated clk
set core [at_mean_arrival clk]
set_output_delay {*}$core -max 500 [get_ports scan_phase]
set_output_delay {*}$core -min 0 [get_ports scan_phase]

# AHB-Lite
# The fabric registers run on the top's pulse in test modes, and hclk
# reaches no register.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp ahb_irq}]
set_input_delay {*}$top -max 1000 $ahb_inputs
set_input_delay {*}$top -min 0 $ahb_inputs
set_output_delay {*}$top -max 1000 $ahb_outputs
set_output_delay {*}$top -min 0 $ahb_outputs

# Scan chains
# scan_in is sampled at the top's pulse. scan_out[c] changes after the pulse
# of tile c / 4's group and is sampled before that group's next pulse.
set_input_delay {*}$top -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$top -min 0 [get_ports {scan_in[*]}]
for {set group 0} {$group < 4} {incr group} {
  set outputs {}
  foreach tile [lindex $groups $group] {
    for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
      lappend outputs "scan_out\[$chain\]"
    }
  }
  set launch [at_mean_arrival clk_shift_g$group]
  set_output_delay {*}$launch -max 2000 [get_ports $outputs]
  set_output_delay {*}$launch -min 0 [get_ports $outputs]
}

# Core reset
# In test modes rst_n bypasses the synchronizer and reaches every register
# through the scan_mode muxes. The tester changes it only while clk is
# stopped, as it does scan_en, so it is bounded like an asynchronous input
# and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
