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

# SRAM clocks
# The tree builder puts the SRAMs on a macro tree of their own and balanced
# it 450 ps from the registers that feed them. Their clock pins are taken off
# before the tree and joined afterwards to the leaf that clocks the nearest
# register of their own wrapper.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set clock_pin [$inst findITerm clk]
    lappend sram_clocks $inst
    $clock_pin disconnect
  }
}

# Clock tree
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

foreach sram $sram_clocks {
  set wrapper [string range [$sram getName] 0 [string first . [$sram getName]]]
  set pin_box [[$sram findITerm clk] getBBox]
  set nearest ""
  foreach inst [$block getInsts] {
    if {[string first $wrapper [$inst getName]] != 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no register of $wrapper for [$sram getName]"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$sram findITerm clk] connect $leaf
  puts "sram clock: [$sram getName] on [$leaf getName] with [$nearest getName]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance against the tiles
# A tile's registers are clocked the tile's own insertion delay (the
# max_clock_tree_path of its view at that corner) after its clk pin. The
# top's tree has long spine wires, whose delay does not shrink at the fast
# corner as the tile's compact tree does, so the two can agree at one corner
# only. Buffers go in ahead of the top's root gate, or ahead of every tile's
# root gate, until the mean of the two corners' offsets is under half a
# buffer, which leaves each corner's offset well inside the 50 ps window.
proc tile_insertion {corner} {
  set view [open $::env(TOP_TILE_ABSTRACT)/ese_tile_$corner.lib]
  set liberty [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> insertion]} {
    error "no max_clock_tree_path in the tile's $corner view"
  }
  return $insertion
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
  if {$latest < 0} {
    error "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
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

proc tile_register_mean {corner} {
  set arrivals {}
  for {set tile 0} {$tile < 8} {incr tile} {
    lappend arrivals [expr {[rise_arrival [sta::find_pin u_tile_$tile/clk] $corner] + [tile_insertion $corner]}]
  }
  return [mean $arrivals]
}

proc delay_gate {gate name} {
  global dbu
  set box [[[ord::get_db_block] findInst $gate] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [get_pins $gate/CLK] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${name}_delay -net_name ${name}_clock
}

set half_buffer 9.0
set delay_buffers 0
while {1} {
  # The arrivals are read off the timer's paths, which a report brings up to date
  report_worst_slack -max -digits 1
  set offsets {}
  foreach corner {slow fast} {
    set top_mean [top_register_mean $corner]
    set tile_mean [tile_register_mean $corner]
    lappend offsets [expr {$tile_mean - $top_mean}]
    puts [format "balance: top registers %.1f ps, tile registers %.1f ps at the %s corner, %d delay buffers" \
      $top_mean $tile_mean $corner $delay_buffers]
  }
  set offset [mean $offsets]
  if {abs($offset) < $half_buffer || $delay_buffers >= 20} {
    break
  }
  if {$offset > 0} {
    delay_gate u_clock_ctrl.u_gate_top.u_icg top_gate_$delay_buffers
  } else {
    for {set tile 0} {$tile < 8} {incr tile} {
      delay_gate u_clock_ctrl.u_gate_tile_$tile.u_icg tile_gate_${tile}_$delay_buffers
    }
  }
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
