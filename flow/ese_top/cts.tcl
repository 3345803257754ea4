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

# Fabric clock mux
# In test modes the fabric clock mux passes the top's gated clock to the
# fabric registers, whose own tree comes after the mux. The tree builder
# takes the mux input for a sink and delayed it 0.6 ns to match the top's
# registers, on top of the fabric tree, so it is taken off like the SRAM
# clocks and joined again after the tree, through repeaters.
set top_gate [$block findInst u_clock_ctrl.u_gate_top.u_icg]
set top_clock [[$top_gate findITerm GCLK] getNet]
set mux_pins {}
foreach iterm [$top_clock getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isOutputSignal] || [$master getName] eq $sram_master || [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    continue
  }
  lappend mux_pins $iterm
}
if {[llength $mux_pins] != 1} {
  error "expected one fabric clock mux input on [$top_clock getName], found [llength $mux_pins]"
}
set mux_pin [lindex $mux_pins 0]
set mux_inst [[$mux_pin getInst] getName]
set mux_term [[$mux_pin getMTerm] getName]
$mux_pin disconnect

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

# Repeaters, one every clock_repeater_step um on the straight line from a
# driver towards a sink, the first beside the driver
proc repeat_to {pin from_x from_y name} {
  global dbu
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set to_x [expr {[$box xMin] / double($dbu)}]
  set to_y [expr {[$box yMin] / double($dbu)}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $::clock_repeater_step)))}]
  for {set step 0} {$step < $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
      -load_pins $pin \
      -location [list [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}]] \
      -buffer_name ${name}_$step -net_name ${name}_net_$step
  }
  return $count
}
set clock_repeater_step 70.0

$mux_pin connect $top_clock
lassign [$top_gate getLocation] gate_x gate_y
set repeaters [repeat_to [get_pins $mux_inst/$mux_term] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] fabric_mux_repeater]
puts "fabric clock mux: $mux_inst/$mux_term on [$top_clock getName] through $repeaters repeaters"

# Far sinks of the clock leaves
# A leaf that clocks registers of two distant units (the rst_n synchronizer
# at the west end and the phase counter in the middle of the spine) has a
# long wire whose slew breaks the clock-pin limit. Sinks more than
# clock_leaf_reach um from the median of their leaf's sinks go behind a
# buffer of their own, fed through repeaters, and the leaf buffer moves to
# the sinks that stay on it.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set clock_leaf_reach 80.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master] && $master ne $sram_master} {
      set leaf 0
      break
    }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  if {!$leaf} {
    continue
  }
  set middle_x [median [lmap sink $sinks {lindex $sink 1}]]
  set middle_y [median [lmap sink $sinks {lindex $sink 2}]]
  set far {}
  foreach sink $sinks {
    lassign $sink pin x y
    if {abs($x - $middle_x) + abs($y - $middle_y) > $clock_leaf_reach} {
      lappend far $sink
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  # The leaf buffer moves to the sinks that stay on it
  set near {}
  foreach sink $sinks {
    if {[lsearch -exact $far $sink] < 0} {
      lappend near $sink
    }
  }
  set near_x [median [lmap sink $near {lindex $sink 1}]]
  set near_y [median [lmap sink $near {lindex $sink 2}]]
  lassign [$inst getLocation] driver_x driver_y
  if {abs($driver_x / double($dbu) - $near_x) + abs($driver_y / double($dbu) - $near_y) > $clock_leaf_reach / 2} {
    $inst setLocation [expr {round($near_x * $dbu)}] [expr {round($near_y * $dbu)}]
  }

  # Flattened names hold escaped brackets, which get_pins would read as a
  # pattern, so the pins are looked up by name
  set far_x [median [lmap sink $far {lindex $sink 1}]]
  set far_y [median [lmap sink $far {lindex $sink 2}]]
  set far_pins [lmap sink $far {set iterm [lindex $sink 0]; sta::find_pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far_pins \
    -location [list $far_x $far_y] \
    -buffer_name [$inst getName]_far -net_name [$inst getName]_far_net
  set far_buffer [[[lindex $far 0 0] getNet] getFirstOutput]
  if {[$far_buffer getInst] eq $inst} {
    error "no buffer went in ahead of the far sinks of [$net getName]"
  }
  lassign [$inst getLocation] driver_x driver_y
  set repeaters [repeat_to [get_pins [[$far_buffer getInst] getName]/A] [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] [$inst getName]_far_repeater]
  puts "clock leaf [$net getName]: [llength $far] of [llength $sinks] sinks behind a buffer and $repeaters repeaters"
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Fabric registers
# The registers behind the fabric clock mux, which the top's register means
# below leave out
proc register_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        } else {
          lappend pending $load
        }
      }
    }
  }
  return $sinks
}
set fabric_pins [register_sinks [$block findInst $mux_inst]]
# Keyed by the timer's names, which print the brackets of flattened names
# without the database's escapes
set fabric_clock_pins [dict create]
foreach pin $fabric_pins {
  dict set fabric_clock_pins [get_full_name [sta::find_pin $pin]] 1
}
puts "fabric clock mux: [llength $fabric_pins] fabric registers"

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
    if {[dict exists $::fabric_clock_pins [get_full_name $pin]]} {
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

# Fabric registers in test modes
# With scan_mode high the fabric registers take the top's pulse through the
# mux. Delay buffers go in ahead of the mux input until the mean of the two
# corners' offsets from the top's registers is under half a buffer.

set delay_buffers 0
while {1} {
  set_case_analysis 1 [get_ports scan_mode]
  report_worst_slack -max -digits 1
  set offsets {}
  foreach corner {slow fast} {
    set top_mean [top_register_mean $corner]
    set fabric_mean [mean [lmap pin $fabric_pins {rise_arrival [sta::find_pin $pin] $corner}]]
    lappend offsets [expr {$fabric_mean - $top_mean}]
    puts [format "balance: top registers %.1f ps, fabric registers %.1f ps at the %s corner in test modes, %d delay buffers" \
      $top_mean $fabric_mean $corner $delay_buffers]
  }
  set_case_analysis 0 [get_ports scan_mode]
  set offset [mean $offsets]
  if {$offset > $half_buffer} {
    puts "balance: the fabric registers stay [format %.1f $offset] ps late in test modes"
    break
  }
  if {$offset > -$half_buffer || $delay_buffers >= 20} {
    break
  }
  set box [[$block findInst $mux_inst] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L \
    -load_pins [get_pins $mux_inst/$mux_term] \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name fabric_mux_delay_$delay_buffers -net_name fabric_mux_clock_$delay_buffers
  incr delay_buffers
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -digits 1

# Chain heads
# The first flop of a chain is a port register of its scan_in, which
# sign-off holds to within 50 ps of the top registers' mean clock arrival.
# Among the first head_reach flops of each segment (or all of them, when
# none of those is within head_window), the core flop whose arrival lies
# nearest that mean at both corners moves to the front. Fabric
# flops and flops on a leaf that also clocks an SRAM never head a chain, and
# only a flop joined straight to its neighbours in the chain can move.
proc flop_output {inst} {
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [[$driver getInst] getName]
}

proc on_sram_leaf {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::sram_master} {
      return 1
    }
  }
  return 0
}

set head_reach 16
set head_window 25.0
report_worst_slack -max -digits 1
set means [dict create]
foreach corner {slow fast} {
  dict set means $corner [top_register_mean $corner]
}

set listing [open $top_build/chains.txt]
set chain_lines [split [string trim [read $listing]] "\n"]
close $listing
file mkdir $top_build/reports
set head_report [open $top_build/reports/chain_heads.rpt w]
puts $head_report [format "top register mean %.1f ps (slow), %.1f ps (fast)" [dict get $means slow] [dict get $means fast]]
set headless {}
foreach line $chain_lines {
  set chain [lindex $line 0]
  set names [lrange $line 1 end]
  set best ""
  set best_offset 0.0
  for {set index 0} {$index < [llength $names] - 1} {incr index} {
    # Further flops are tried only when the first hold no good head
    if {$index >= $head_reach && $best ne "" && $best_offset <= $head_window} {
      break
    }
    set name [lindex $names $index]
    set inst [$block findInst $name]
    if {[dict exists $fabric_clock_pins [get_full_name [sta::find_pin $name/CLK]]] || [on_sram_leaf $inst]} {
      continue
    }
    set next [$block findInst [lindex $names [expr {$index + 1}]]]
    if {[flop_output $next] ne $name} {
      continue
    }
    if {$index > 0 && [flop_output $inst] ne [lindex $names [expr {$index - 1}]]} {
      continue
    }
    set offset 0.0
    foreach corner {slow fast} {
      set arrival [rise_arrival [sta::find_pin $name/CLK] $corner]
      set offset [expr {max($offset, abs($arrival - [dict get $means $corner]))}]
    }
    if {$best eq "" || $offset < $best_offset} {
      set best $index
      set best_offset $offset
    }
  }
  if {$best eq "" || $best_offset > $head_window} {
    puts $head_report "chain $chain: no core flop within $head_window ps of the mean; first flops:"
    foreach name [lrange $names 0 [expr {$head_reach - 1}]] {
      set inst [$block findInst $name]
      puts $head_report [format "  %s fabric %d sram_leaf %d slow %.1f fast %.1f" $name \
        [dict exists $fabric_clock_pins [get_full_name [sta::find_pin $name/CLK]]] [on_sram_leaf $inst] \
        [rise_arrival [sta::find_pin $name/CLK] slow] [rise_arrival [sta::find_pin $name/CLK] fast]]
    }
    lappend headless $chain
    continue
  }

  # The chosen flop leaves its place, whose neighbours are joined, and takes
  # the scan_in side of the old head
  if {$best > 0} {
    set first [$block findInst [lindex $names 0]]
    set head [$block findInst [lindex $names $best]]
    set next [$block findInst [lindex $names [expr {$best + 1}]]]
    set scan_in_net [[$first findITerm SI] getNet]
    set before_net [[$head findITerm SI] getNet]
    set head_net [[$head findITerm QN] getNet]
    [$head findITerm SI] disconnect
    [$head findITerm SI] connect $scan_in_net
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect $head_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $before_net
  }
  puts $head_report [format "chain %d: %s (flop %d of the segment), %.1f ps from the mean" \
    $chain [lindex $names $best] $best $best_offset]
}
close $head_report
puts [exec cat $top_build/reports/chain_heads.rpt]
if {[llength $headless]} {
  error "chains without a good head: $headless"
}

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
