# Holds the placed ese_tile and its flow settings to the floorplan and scan targets.
# Reads ESE_CHECK_ODB if set, else the placed tile.

source flow/ese_tile/settings.tcl

set odb_file $tile_build/3_place.odb
if {[info exists ::env(ESE_CHECK_ODB)]} {
  set odb_file $::env(ESE_CHECK_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Flow settings
check "routed utilization target" [expr {$routed_utilization == 0.58}] "$routed_utilization"
check "aspect ratio target" [expr {$aspect_ratio == 2.0}] "$aspect_ratio"
check "routing layers" [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M6"}] "$min_routing_layer to $max_routing_layer"
check "signal pin layer" [expr {$signal_pin_layer eq "M5"}] $signal_pin_layer
check "supply pin layer" [expr {$supply_pin_layer eq "M6"}] $supply_pin_layer
check "pin edges" [expr {$pin_edge eq "top" && $spine_edge eq "bottom"}] "pin bus $pin_edge, spine $spine_edge"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
check "outline" [expr {abs($ratio - 2.0) < 0.01}] [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]

# Keep-outs
# No cell may stand in the margins under the pin edge and the spine edge,
# which hold the pins.
set margins [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
check "core margins" [expr {abs([lindex $margins 1] - $core_margin_y) < 0.001 && abs([lindex $margins 3] - $core_margin_y) < 0.001}] \
  [format "west %.3f, south %.3f, east %.3f, north %.3f um" {*}$margins]

set outside 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
check "cells inside the core" [expr {$outside == 0}] "$outside outside"

# Utilization
# The routed tile reads 58%, so the placed tile must read 58 / 1.05 = 55%
# within 3 points.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
set expected [expr {$routed_utilization / $area_growth}]
check "utilization" [expr {abs($utilization - $expected) <= 0.03}] \
  [format "%.1f%% of %.0f um2, expected %.1f%%" [expr {100 * $utilization}] $core_area [expr {100 * $expected}]]

# Pins
set segment [expr {$die_width / 32}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  if {$layer ne $signal_pin_layer} {
    lappend misplaced "$name on $layer"
  }
  if {[regexp {^(pat_tag|cmp_result|strobe_code)\[(\d+)\]$} $name -> bus bit]} {
    set pin [expr {$bit / [dict get {pat_tag 2 cmp_result 3 strobe_code 11} $bus]}]
    if {[$box yMax] != [$die yMax]} {
      lappend misplaced "$name not on the pin edge"
    } elseif {$x < $pin * $segment || $x > ($pin + 1) * $segment} {
      lappend misplaced "$name outside the segment of pin $pin"
    }
  } elseif {[$box yMin] != [$die yMin]} {
    lappend misplaced "$name not on the spine edge"
  } elseif {$name in {clk rst_n} && abs($x - $die_width / 2) > 2.0} {
    lappend misplaced "$name not at the middle of the spine edge"
  }
}
check "pins" [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "[llength [$block getBTerms]] ports on their edges and layers"}]

# Layers
set top_layer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
        incr high_shapes
      }
    }
  }
}
check "supply wires up to $max_routing_layer" [expr {$high_shapes == 0}] "$high_shapes shapes above it"

# Scan flops
# Every flop must be a scan flop whose SE is driven from the scan_en port,
# directly or through buffers.
set flops 0
set scan_flops 0
set unreached 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
    continue
  }
  incr flops
  if {![string match SDF* $master_name]} {
    continue
  }
  incr scan_flops
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    incr unreached
  }
}
check "scan flop share" [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flops"
check "scan enables" [expr {$unreached == 0}] "$unreached scan flops not driven from scan_en"

if {$failures} {
  puts "check_tile_floorplan: $failures checks failed on $odb_file"
  exit 1
}
puts "check_tile_floorplan: all checks passed on $odb_file"
