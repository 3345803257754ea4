# ese_top final database: DEF and netlist for the GDS, extraction, and the routed reports

source flow/ese_top/settings.tcl
read_db $top_build/5_3_fill.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $top_build/reports
file mkdir $report_dir

# Database, DEF and netlist
# The DEF and database are written ahead of extraction, which drops the
# router's patches.
write_db $top_build/6_final.odb
write_def $top_build/6_final.def
write_verilog $top_build/6_final.v

# Extraction
# ASAP7 has one set of extraction rules, so one SPEF serves both corners. It
# is read back for each corner, since a single read leaves the fast corner's
# hold a few ps off.
set corners {slow fast}
source flow/common/asap7.tcl
source flow/ese_top/views.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $top_build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $top_build/6_final.spef
}

set ::clock_tree_built 1
read_sdc constraints/ese_top/func.sdc

# Area by kind
set areas [dict create cells 0.0 taps 0.0 fill 0.0 hold 0.0 clock 0.0]
set counts [dict create cells 0 slvt 0 hold 0 clock 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  dict incr counts cells
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict set areas hold [expr {[dict get $areas hold] + $area}]
    dict incr counts hold
  }
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]] || [string match *_gate_*_delay [$inst getName]]} {
    dict set areas clock [expr {[dict get $areas clock] + $area}]
    dict incr counts clock
  }
}

# Clock arrival
# The top's own registers against the tiles' registers, which are clocked
# the tile's insertion delay from its view after the tile's clk pin.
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

proc tile_insertion {corner} {
  set view [open $::env(TOP_TILE_ABSTRACT)/ese_tile_$corner.lib]
  set liberty [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> insertion]} {
    error "no max_clock_tree_path in the tile's $corner view"
  }
  return $insertion
}

# The arrivals are read off the timer's paths, which a report brings up to date
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set summary [open $report_dir/final_summary.rpt w]
puts $summary "ese_top routed, extracted parasitics, func.sdc"
foreach corner $corners {
  set top {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[string match u_clock_ctrl* $name] || [string match u_reset_sync* $name]} {
      continue
    }
    lappend top [rise_arrival $pin $corner]
  }
  set tiles {}
  for {set tile 0} {$tile < 8} {incr tile} {
    lappend tiles [expr {[rise_arrival [sta::find_pin u_tile_$tile/clk] $corner] + [tile_insertion $corner]}]
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  puts $summary [format "%s: top registers %.1f to %.1f ps, mean %.1f ps; tile registers %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $top_mean \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
}
puts $summary [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" \
  [dict get $counts hold] [dict get $areas hold] [expr {100 * [dict get $areas hold] / [dict get $areas cells]}]]
puts $summary [format "clock buffers %d, %.1f um2" [dict get $counts clock] [dict get $areas clock]]
puts $summary [format "SLVT share %.1f%% of %d cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts cells]]
close $summary

report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 > $report_dir/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/final_electrical.rpt

save_image -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/final.png

puts [exec cat $report_dir/final_summary.rpt]
