# ECO 1 patch and route: the planned difference goes into the released routed top, in free sites near its logic

source flow/ese_top/settings.tcl
set eco_build build/ese_top_eco1
read_db $top_build/6_final.odb

package require json

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $eco_build/reports
file mkdir $report_dir

# The global router follows every edit from here on
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
global_route -start_incremental

set handle [open $eco_build/patch_plan.json]
set plan [json::json2dict [read $handle]]
close $handle

# The database escapes the brackets of flattened names, the netlist doesn't
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# Start cells, fill aside, as they stand
set start [dict create]
set filler_count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filler_count
  } else {
    dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  }
}

# Cells and nets of the plan
set new_nets [dict create]
proc plan_net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  if {[string match eco1_* $name]} {
    set net [odb::dbNet_create $::block $name]
    dict set ::new_nets $name $net
    return $net
  }
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    error "the plan names net $name, which the routed top lacks"
  }
  return $net
}

set new_insts {}
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  dict for {pin net} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[dict get $cell master] has no pin $pin"
    }
    $iterm connect [plan_net $net]
  }
  lappend new_insts $inst
}
foreach rewire [dict get $plan rewires] {
  set inst [find_object Inst [dict get $rewire instance]]
  if {$inst eq "NULL"} {
    error "the plan rewires [dict get $rewire instance], which the routed top lacks"
  }
  set iterm [$inst findITerm [dict get $rewire pin]]
  if {[[$iterm getNet] getName] ne [[plan_net [dict get $rewire was]] getName]} {
    error "[dict get $rewire instance]/[dict get $rewire pin] is not on [dict get $rewire was]"
  }
  $iterm disconnect
  $iterm connect [plan_net [dict get $rewire net]]
}
set flag [$block findInst [dict get $plan flag]]

# Target places
# Each new cell goes to the mean place of the existing cells on its nets,
# with new neighbours counted at their current targets. A net of more than
# 12 pins counts by its driver alone.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set anchors [dict create]
foreach inst $new_insts {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others $other
      }
    }
    if {[llength [$net getITerms]] > 12} {
      set driver [$net getFirstOutput]
      set others [expr {$driver ne "NULL" && [$driver getInst] ne $inst ? [list $driver] : {}}]
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {[dict exists $is_new [$neighbour getName]]} {
        lappend moving [$neighbour getName]
      } else {
        lappend fixed [location $neighbour]
      }
    }
  }
  dict set anchors [$inst getName] [list $fixed $moving]
}

set sum_x 0.0
set sum_y 0.0
set count 0
dict for {name anchor} $anchors {
  foreach point [lindex $anchor 0] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
if {$count == 0} {
  error "no new cell touches an existing one"
}
set targets [dict create]
foreach inst $new_insts {
  dict set targets [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_insts {
    lassign [dict get $anchors [$inst getName]] fixed moving
    set points $fixed
    foreach name $moving {
      lappend points [dict get $targets $name]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Scan, clock and reset of the flag
# The flag joins the clock leaf of the nearest top register on the top's
# root gate, and the chain segment of the nearest top scan flop whose
# output feeds the next flop's SI directly.
proc distance {inst point} {
  lassign [location $inst] x y
  return [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
}

proc on_top_gate {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [string equal [$inst getName] u_clock_ctrl.u_gate_top.u_icg]
    }
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc drives_macro {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set flag_target [dict get $targets [$flag getName]]
set scan_flops {}
foreach inst [$block getInsts] {
  if {$inst ne $flag && [string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [list [distance $inst $flag_target] $inst]
  }
}
set scan_flops [lsort -real -index 0 $scan_flops]

set leaf ""
foreach entry $scan_flops {
  set net [[[lindex $entry 1] findITerm CLK] getNet]
  if {[on_top_gate $net] && ![drives_macro $net]} {
    set leaf $net
    set leaf_neighbour [lindex $entry 1]
    break
  }
}
if {$leaf eq ""} {
  error "no clock leaf of the top's root gate found"
}
[$flag findITerm CLK] connect $leaf

set chain_flop ""
foreach entry $scan_flops {
  set inst [lindex $entry 1]
  set output [[$inst findITerm QN] getNet]
  set next ""
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
    }
  }
  if {$next ne "" && [string match SDF* [[[$next getInst] getMaster] getName]]
      && [on_top_gate [[$inst findITerm CLK] getNet]]} {
    set chain_flop $inst
    break
  }
}
if {$chain_flop eq ""} {
  error "no top scan flop found to take the flag into its chain"
}
set chain_net [[$chain_flop findITerm QN] getNet]
[$flag findITerm SI] connect $chain_net
$next disconnect
$next connect [[$flag findITerm QN] getNet]
[$flag findITerm SE] connect [[$chain_flop findITerm SE] getNet]

set connections [open $report_dir/eco1_connections.rpt w]
puts $connections "flag [$flag getName]"
puts $connections "clock leaf [$leaf getName], driven by [[[$leaf getFirstOutput] getInst] getName], beside [$leaf_neighbour getName]"
puts $connections "chain after [$chain_flop getName], before [[$next getInst] getName], net [$chain_net getName] cut"
puts $connections "scan enable [[[$flag findITerm SE] getNet] getName]"
close $connections
puts [exec cat $report_dir/eco1_connections.rpt]

# Free sites
# The final top has fill in every free site. The fill comes out whole and
# the fill stage puts it back, under the same names wherever a gap is
# unchanged, so only the fill beside the new cells differs.
remove_fillers

# Placement with every start cell locked
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $entry 0]
  }
}
check_placement -verbose

# Every start cell that is still here must stand where it stood
set moved 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
    incr moved
  }
}
if {$moved} {
  error "$moved start cells moved"
}

set placed [open $report_dir/eco1_patch.rpt w]
puts $placed "new cells [llength $new_insts], fillers taken out $filler_count, start cells moved $moved"
foreach inst $new_insts {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts $placed [format "%-32s %-24s target (%.2f, %.2f) placed (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
}
close $placed
puts [exec head -1 $report_dir/eco1_patch.rpt]

global_connect
write_db $eco_build/e1_1_patch.odb

# Route
# Nets that took or lost a pin lose their wires and are routed again. The
# router may rip up neighbours of its own accord.
set rerouted [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach rewire [dict get $plan rewires] {
  set net [plan_net [dict get $rewire was]]
  dict set rerouted [$net getName] $net
}
dict set rerouted [$chain_net getName] $chain_net
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set listing [open $report_dir/eco1_nets.rpt w]
foreach name [lsort [dict keys $rerouted]] {
  set net [dict get $rerouted $name]
  puts $listing [format "%-40s %s" $name [expr {[dict exists $new_nets $name] ? "new" : "takes or loses a pin"}]]
}
close $listing
puts "eco1: [llength $new_insts] cells added, [dict size $rerouted] nets to route"

global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
detailed_route \
  -output_drc $report_dir/eco1_drt_violations.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "the ECO's detailed route left unrouted nets"
}
write_db $eco_build/e1_2_route.odb
