# ese_top clock tree from the clk port to the nine root gates, balanced against the tiles, then repair at both corners

source flow/ese_top/settings.tcl
read_db $top_build/3_1_chains.odb

set corners {slow fast}
source flow/common/asap7.tcl
source flow/ese_top/views.tcl

set ::ese_scan_enable_free 1
read_sdc constraints/ese_top/func.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan nets
# The stitched segments bring long nets from the west ports and to the tiles'
# scan inputs, which repair buffers before the tree goes in.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
detailed_placement

# Clock tree
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance against the tiles
# A tile's registers are clocked the tile's own insertion delay (the
# max_clock_tree_path of its slow view) after its clk pin. The top's
# registers sit behind the top's root gate, whose branch is shorter, so
# buffers go in ahead of that gate until the two means agree at the slow
# corner.
set tile_view [open $::env(TOP_TILE_ABSTRACT)/ese_tile_slow.lib]
set tile_liberty [read $tile_view]
close $tile_view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $tile_liberty -> tile_insertion]} {
  error "no max_clock_tree_path in the tile's slow view"
}

proc rise_arrival {pin corner} {
  set latest -1
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc top_register_mean {corner} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    if {[string match u_clock_ctrl* [get_full_name [$pin instance]]] || [string match u_reset_sync* [get_full_name [$pin instance]]]} {
      continue
    }
    lappend arrivals [rise_arrival $pin $corner]
  }
  return [mean $arrivals]
}

proc tile_register_mean {corner insertion} {
  set arrivals {}
  for {set tile 0} {$tile < 8} {incr tile} {
    lappend arrivals [expr {[rise_arrival [sta::find_pin u_tile_$tile/clk] $corner] + $insertion}]
  }
  return [mean $arrivals]
}

set top_gate [$block findInst u_clock_ctrl.u_gate_top.u_icg]
set gate_box [$top_gate getBBox]
set delay_buffers 0
while {1} {
  # The arrivals are read off the timer's paths, which a report brings up to date
  report_worst_slack -max -digits 1
  set top_mean [top_register_mean slow]
  set tile_mean [tile_register_mean slow $tile_insertion]
  puts [format "balance: top registers %.1f ps, tile registers %.1f ps at the slow corner, %d delay buffers" \
    $top_mean $tile_mean $delay_buffers]
  if {$tile_mean - $top_mean < 8.0 || $delay_buffers >= 20} {
    break
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [get_pins u_clock_ctrl.u_gate_top.u_icg/CLK] \
    -location [list [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}]] \
    -buffer_name top_gate_delay_$delay_buffers -net_name top_gate_clock_$delay_buffers
  incr delay_buffers
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1

# Budgets against the tree
set ::clock_tree_built 1
read_sdc constraints/ese_top/repair.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect

write_db $top_build/4_cts.odb
