# ECO 1 repair on the extracted patch: buffers, and sizes of the new cells only

source flow/ese_top/settings.tcl
set eco_build build/ese_top_eco1
read_db $eco_build/e1_2_route.odb

set corners {slow fast}
source flow/common/asap7.tcl
source flow/ese_top/views.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $eco_build/reports
file mkdir $report_dir

foreach corner $corners {
  read_spef -corner $corner $eco_build/e1_2_route.spef
}

set ::clock_tree_built 1
read_sdc constraints/ese_top/repair.sdc

puts "eco1 repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Start cells keep their masters. The patch's cells carry the eco1_ prefix,
# and the flag keeps the name that synthesis gave it.
set handle [open $eco_build/patch_plan.json]
set plan [read $handle]
close $handle
regexp {"flag": "([^"]+)"} $plan -> flag_name

set before [dict create]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![string match eco1_* [$inst getName]] && [$inst getName] ne $flag_name} {
    dict set start_cells [$inst getName] 1
  }
}
# By pattern, since the timer finds no instance by a listed name with escaped brackets
set_dont_touch [get_cells -filter "name !~ eco1_*" *]
unset_dont_touch [get_cells -filter "name =~ [lindex [split $flag_name \$] 0]*" *]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
global_route -start_incremental

# Repair without margins, so that only what the patch made worse is taken up
repair_design
repair_timing -setup -verbose
repair_timing -hold -verbose
set_case_analysis 1 [get_ports scan_mode]
repair_timing -hold -verbose
set_case_analysis 0 [get_ports scan_mode]

# Cells that the repair added or resized
set changed {}
set is_changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set is_changed $name 1
  }
}
puts "eco1 repair: [llength $changed] cells added or resized"
foreach inst $changed {
  if {[dict exists $start_cells [$inst getName]]} {
    error "the repair resized start cell [$inst getName]"
  }
}

if {[llength $changed]} {
  # The patch took the fill out, so only they are legalized
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {![dict exists $is_changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name value} $status {
    [$block findInst $name] setPlacementStatus $value
  }
  check_placement -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
      incr moved
    }
  }
  if {$moved} {
    error "$moved start cells moved in the repair"
  }

  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set listing [open $report_dir/eco1_repair_nets.rpt w]
  foreach name [lsort [dict keys $rerouted]] {
    puts $listing $name
  }
  close $listing
  puts "eco1 repair: [dict size $rerouted] nets to route"

  global_route -end_incremental -congestion_report_file $report_dir/eco1_repair_congestion.rpt
  detailed_route \
    -output_drc $report_dir/eco1_repair_drt_violations.rpt \
    -verbose 1
  if {![design_is_routed]} {
    error "the repair's detailed route left unrouted nets"
  }
} else {
  global_route -end_incremental
}

set listing [open $report_dir/eco1_repair.rpt w]
foreach inst $changed {
  puts $listing [format "%-32s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $listing

global_connect
write_db $eco_build/e1_3_repair.odb
