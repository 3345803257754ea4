# scan_en arrival at every scan flop and clock gate, one set-up and corner a session (ESE_SETUP, ESE_CORNER)

set setup [expr {[info exists ::env(ESE_SETUP)] ? $::env(ESE_SETUP) : ""}]
set corner [expr {[info exists ::env(ESE_CORNER)] ? $::env(ESE_CORNER) : ""}]
if {$setup ni {tile top flat} || $corner ni {slow fast}} {
  puts "report_scan_enable: set ESE_SETUP to tile, top or flat and ESE_CORNER to slow or fast"
  exit 2
}

# Inputs
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set top_netlist [input ESE_TOP_NETLIST build/ese_top/6_final.v]
set top_spef [input ESE_TOP_SPEF build/ese_top/6_final.spef]
set tile_netlist [input ESE_TILE_NETLIST build/ese_tile/6_final.v]
set tile_spef [input ESE_TILE_SPEF build/ese_tile/6_final.spef]
set tile_liberty [input ESE_TILE_VIEWS build/ese_tile/views]/ese_tile_$corner.lib
set report_dir [input ESE_SCAN_ENABLE_DIR build/scan_enable]

file mkdir $report_dir
set report_file $report_dir/scan_enable_${setup}_$corner.rpt
set pin_file $report_dir/scan_enable_${setup}_${corner}_pins.txt
file delete -force $report_file $pin_file
set report [open $report_file w]
set failures {}

proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

proc stop {reason} {
  note "\nFAIL: $reason"
  close $::report
  exit 1
}

set design [dict get {tile ese_tile top ese_top flat ese_top} $setup]
set files [dict get [dict create \
  tile [list $tile_netlist $tile_spef] \
  top [list $top_netlist $top_spef $tile_liberty] \
  flat [list $top_netlist $top_spef $tile_netlist $tile_spef]] $setup]

note "scan_en arrivals, $setup ($design), corner $corner"
note "\ninputs"
foreach file $files {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
  note [format "  %-44s %11d bytes  %s" $file [file size $file] [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S"]]
}

# Libraries
# The flow's mended clock-gate views are read, as in every flow stage, so
# that the clock passes the gates and every register gets its insertion delay.
foreach name {FLOW_HOME ASAP7_USE_VT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach vt $::env(ASAP7_USE_VT) {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_[format $family $vt $kit_corner]
  }
  set sequential build/liberty/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  if {![file isfile $sequential]} {
    stop "$sequential is missing; the flow writes it"
  }
  read_liberty -corner $corner $sequential
}
if {$design eq "ese_top"} {
  read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib
}
if {$setup eq "top"} {
  read_liberty -corner $corner $tile_liberty
}

# Netlists
foreach netlist [dict get [dict create tile [list $tile_netlist] top [list $top_netlist] flat [list $tile_netlist $top_netlist]] $setup] {
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
}
if {[catch {link_design $design} message] || [catch {sta::top_instance}]} {
  stop "$design does not link: $message"
}

set tiles {}
if {$design eq "ese_top"} {
  for {set index 0} {$index < 8} {incr index} {
    set cell [get_cells -quiet u_tile_$index]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "ese_tile"
        || [get_property $cell is_hierarchical] != ($setup eq "flat")} {
      stop "u_tile_$index is not an ese_tile [expr {$setup eq "flat" ? "netlist" : "view"}]"
    }
    lappend tiles u_tile_$index
  }
}

# Parasitics
# In the flat set-up the top's SPEF goes first, and each tile's SPEF then
# adds its side of the nets that cross the tile boundary.
set spef_reads {}
if {$design eq "ese_top"} {
  lappend spef_reads [list read_spef $top_spef]
}
if {$setup eq "tile"} {
  lappend spef_reads [list read_spef $tile_spef]
}
foreach tile [expr {$setup eq "flat" ? $tiles : {}}] {
  lappend spef_reads [list read_spef -path $tile $tile_spef]
}
foreach command $spef_reads {
  if {[catch $command message]} {
    stop "[join $command]: $message"
  }
}

# Constraints
# Every mode's SDC holds scan_en by case analysis, and in shift and capture
# its clocks are the staggered pulses generated at the root gates. Here
# scan_en is left free and given an input delay of 0 on the ungated clk, as
# if every root gate passed every edge. Each SE pin is then checked against
# the clk edge that reaches its own register or gate through the built tree.
# A hold slack of -x means that scan_en may change x after the last rising
# clk edge at the port, and a setup slack of s that it must change 1000 - s
# before the next one. scan_mode is held high, as in both test modes, so
# that the fabric registers take clk and not hclk.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$design eq "ese_top"} {
  set_case_analysis 1 [get_ports scan_mode]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable pins
set enable_pins {}
set kinds [dict create]
foreach {kind pattern} {flop SDF* gate ICG*} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
  foreach pin [get_pins -quiet -of_objects $cells -filter "lib_pin_name == SE"] {
    lappend enable_pins $pin
    dict set kinds [get_full_name $pin] $kind
  }
}
set flop_count [llength [lsearch -all [dict values $kinds] flop]]
set gate_count [llength [lsearch -all [dict values $kinds] gate]]
note "\nSE pins: $flop_count scan flops, $gate_count clock gates"
if {$flop_count == 0} {
  stop "no scan flop SE pin found"
}

# The top's root gates are never opened by scan_en and have SE tied low.
# A tied SE is accepted only on a gate of the top whose CLK comes from the
# clk port through buffers alone, the same rule that the test-mode SDC uses
# to find the root gates.
proc from_clock_port {pin} {
  while {1} {
    set driver ""
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver]} {
        set driver $other
      }
    }
    $pins finish
    if {$driver eq ""} {
      return 0
    }
    if {[$driver is_top_level_port]} {
      return [expr {[get_full_name $driver] eq "clk"}]
    }
    set cell [$driver instance]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin $inputs
  }
}

set timed_pins {}
set root_gates {}
set tied {}
foreach pin $enable_pins {
  set name [get_full_name $pin]
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} {
    lappend timed_pins $pin
    continue
  }
  set cell [get_full_name [$pin instance]]
  if {$design eq "ese_top" && [dict get $kinds $name] eq "gate" && ![regexp {^u_tile_\d+/} $name]
      && [from_clock_port [get_pins -of_objects [$pin instance] -filter "lib_pin_name == CLK"]]} {
    lappend root_gates $cell
  } else {
    lappend tied "$name ($value)"
  }
}
if {$design eq "ese_top"} {
  note "root gates with SE tied low: [llength $root_gates]"
  foreach cell $root_gates {
    note "  $cell"
  }
}
if {[llength $tied]} {
  note "SE pins tied to a constant:\n  [join [lrange $tied 0 20] "\n  "]"
  lappend failures "[llength $tied] SE pins tied to a constant"
}
if {[llength $timed_pins] == 0} {
  stop "no SE pin left to time"
}

# Tree drivers
# Every buffer from the port to the SE pins must have its parasitics, since
# a net without them times as a bare pin and looks fast.
set drivers [dict create]
set front [list [sta::find_pin scan_en]]
while {[llength $front]} {
  set next {}
  foreach driver $front {
    dict set drivers [get_full_name $driver] 1
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set load [$pins next]
      if {![$load is_load] || ![$load is_leaf]} {
        continue
      }
      set cell [$load instance]
      set master [get_lib_cells -quiet */[get_property $cell ref_name]]
      if {[llength $master] && ([get_property [lindex $master 0] is_buffer]
          || [get_property [lindex $master 0] is_inverter])} {
        lappend next [get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    $pins finish
  }
  set front $next
}
note "scan_en tree: [expr {[dict size $drivers] - 1}] buffers and inverters"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts:\n$annotation"
}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[dict exists $drivers $name]} {
    lappend bare $name
  }
}
note "parasitics: $unannotated drivers unannotated and $partial partially in the design, [llength $bare] in the scan_en tree"
if {[llength $bare]} {
  note "  [join [lrange $bare 0 20] "\n  "]"
  lappend failures "[llength $bare] drivers of the scan_en tree without full parasitics"
}

# Arrivals and checks
# Two path ends a pin give its rise and fall from the port.
set count [expr {2 * [llength $timed_pins]}]
set results [dict create]
foreach side {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -to $timed_pins -path_delay $side \
    -group_path_count $count -endpoint_path_count 2]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set slack [get_property $end slack]
    if {![dict exists $results $name $side]} {
      dict set results $name $side [list $arrival $slack]
      continue
    }
    lassign [dict get $results $name $side] seen_arrival seen_slack
    set arrival [expr {$side eq "max" ? max($arrival, $seen_arrival) : min($arrival, $seen_arrival)}]
    dict set results $name $side [list $arrival [expr {min($slack, $seen_slack)}]]
  }
}

set missing {}
foreach pin $timed_pins {
  set name [get_full_name $pin]
  foreach side {max min} {
    if {![dict exists $results $name $side]} {
      lappend missing "$name ($side)"
    }
  }
}
if {[llength $missing]} {
  note "\nSE pins with no timed path from scan_en:\n  [join [lrange $missing 0 20] "\n  "]"
  if {[llength $missing] > 21} {
    note "  ... [expr {[llength $missing] - 21}] more"
  }
  stop "[llength $missing] SE pin checks with no timed path from scan_en"
}

# Per-pin figures and the extremes of each kind
set pin_channel [open $pin_file w]
puts $pin_channel [format "%-5s %10s %10s %10s %10s %10s %10s  %s" kind max_ps min_ps setup_ps hold_ps lead_ps lag_ps pin]
set extremes [dict create]
foreach pin $timed_pins {
  set name [get_full_name $pin]
  lassign [dict get $results $name max] latest setup_slack
  lassign [dict get $results $name min] earliest hold_slack
  set lead [expr {1000.0 - $setup_slack}]
  set lag [expr {-$hold_slack}]
  puts $pin_channel [format "%-5s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f  %s" \
    [dict get $kinds $name] $latest $earliest $setup_slack $hold_slack $lead $lag $name]
  foreach kind [list [dict get $kinds $name] all] {
    foreach {key value better} [list latest $latest > earliest $earliest < lead $lead > lag $lag >] {
      if {![dict exists $extremes $kind $key] || [expr "$value $better [lindex [dict get $extremes $kind $key] 0]"]} {
        dict set extremes $kind $key [list $value $pin]
      }
    }
  }
}
close $pin_channel

# Tile pins
# In the top alone the tiles are views, so the tree ends at their scan_en
# pins. The views' own checks on scan_en give the lead and lag of the tile
# behind each pin.
if {$setup eq "top"} {
  note "\nscan_en at the tile pins (ps)"
  note [format "  %-16s %8s %8s %8s %8s" pin max min lead lag]
  foreach tile $tiles {
    set pin [get_pins $tile/scan_en]
    set latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set earliest [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set checks {}
    foreach side {max min} {
      set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $side -sort_by_slack]
      if {[llength $ends]} {
        set slack [get_property [lindex $ends 0] slack]
        lappend checks [format %.1f [expr {$side eq "max" ? 1000.0 - $slack : -$slack}]]
      } else {
        lappend checks none
      }
    }
    note [format "  %-16s %8.1f %8.1f %8s %8s" $tile/scan_en $latest $earliest {*}$checks]
  }
}

# Summary
# lead: how long before the next rising clk edge at the port scan_en must
# change. lag: how long after the last rising edge it may change.
note "\n[format {%-6s %6s %10s %10s %10s %10s} pins count max_ps min_ps lead_ps lag_ps]"
foreach kind {flop gate all} {
  if {![dict exists $extremes $kind]} {
    note [format {%-6s %6d} $kind 0]
    continue
  }
  set measured [llength $timed_pins]
  if {$kind ne "all"} {
    set measured [llength [lsearch -all [lmap pin $timed_pins {dict get $kinds [get_full_name $pin]}] $kind]]
  }
  note [format {%-6s %6d %10.1f %10.1f %10.1f %10.1f} $kind $measured \
    [lindex [dict get $extremes $kind latest] 0] [lindex [dict get $extremes $kind earliest] 0] \
    [lindex [dict get $extremes $kind lead] 0] [lindex [dict get $extremes $kind lag] 0]]
}
note ""
foreach {key label} {latest "latest pin" earliest "earliest pin" lead "largest lead" lag "largest lag"} {
  note [format {%-14s %s} $label [get_full_name [lindex [dict get $extremes all $key] 1]]]
}
note [format "result %s %s pins %d max %.1f min %.1f lead %.1f lag %.1f" $setup $corner [llength $timed_pins] \
  [lindex [dict get $extremes all latest] 0] [lindex [dict get $extremes all earliest] 0] \
  [lindex [dict get $extremes all lead] 0] [lindex [dict get $extremes all lag] 0]]

# The worst path of each side, with the clock path that it is checked against
set path_options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options report_scan_enable path_options full 1
foreach side {max min} key {lead lag} {
  set pin [lindex [dict get $extremes all $key] 1]
  set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $side -sort_by_slack]
  sta::redirect_string_begin
  sta::report_path_ends [lrange $ends 0 0]
  note "\nworst $side path\n[sta::redirect_string_end]"
}

if {[llength $failures]} {
  note "\nFAIL: [join $failures {; }]"
  close $report
  exit 1
}
note "\nPASS"
close $report
