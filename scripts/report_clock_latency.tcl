# Mean clock latency from clk and hclk to the registers of ese_top and its tiles, one corner a session (ESE_CORNER)

source flow/ese_top/settings.tcl
read_db $top_build/6_final.odb

set corner $::env(ESE_CORNER)
set corners $corner
source flow/common/asap7.tcl
source flow/ese_top/views.tcl
read_spef $top_build/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/ese_top/func.sdc

proc rise_arrival {pin} {
  set latest -1
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [sta::time_sta_ui [[$paths next] arrival]])}]
  }
  $paths finish
  if {$latest < 0} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $latest
}

proc clock_of {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set clock ""
  if {[$paths has_next]} {
    set clock [lindex [[$paths next] tag] 3]
  }
  $paths finish
  return $clock
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The tile's registers are clocked the insertion delay of its view after
# its clk pin
set view [open $::env(TOP_TILE_ABSTRACT)/ese_tile_$corner.lib]
set liberty [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> insertion]} {
  error "no max_clock_tree_path in the tile's $corner view"
}

proc top_registers {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    # The phase counter, root-gate enables and rst_n synchronizer sit ahead of the root gates
    if {[regexp {^u_(clock_ctrl|reset_sync)\.} [get_full_name $pin]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Functional mode
report_worst_slack -max -digits 1 > /dev/null
set core {}
set fabric {}
set fabric_pins {}
foreach pin [top_registers] {
  if {[clock_of $pin] eq "hclk"} {
    lappend fabric [rise_arrival $pin]
    lappend fabric_pins $pin
  } else {
    lappend core [rise_arrival $pin]
  }
}
set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend tiles [expr {[rise_arrival [sta::find_pin u_tile_$tile/clk]] + $insertion}]
}

# Test modes, where the fabric registers take clk through the fabric clock mux
set_case_analysis 1 [get_ports scan_mode]
report_worst_slack -max -digits 1 > /dev/null
set fabric_test {}
foreach pin $fabric_pins {
  lappend fabric_test [rise_arrival $pin]
}

puts [format "latency %s: clk to %d top registers mean %.1f ps (%.1f to %.1f), to the tiles' registers mean %.1f ps (%.1f to %.1f), to %d fabric registers in test modes mean %.1f ps; hclk to the fabric registers mean %.1f ps" \
  $corner [llength $core] [mean $core] [tcl::mathfunc::min {*}$core] [tcl::mathfunc::max {*}$core] \
  [mean $tiles] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
  [llength $fabric_test] [mean $fabric_test] [mean $fabric]]
