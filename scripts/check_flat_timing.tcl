# Flat timing of ese_top with every tile from its own routed netlist and SPEF, one mode and corner a session

set mode [expr {[info exists ::env(ESE_MODE)] ? $::env(ESE_MODE) : ""}]
set corner [expr {[info exists ::env(ESE_CORNER)] ? $::env(ESE_CORNER) : ""}]
if {$mode ni {func shift capture} || $corner ni {slow fast}} {
  puts "check_flat_timing: set ESE_MODE to func, shift or capture and ESE_CORNER to slow or fast"
  exit 2
}

# Inputs
# ESE_TOP_SPEF=none times the top's nets without parasitics, which can only
# serve as a trial before the top is routed, and never passes.
proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set top_netlist [input ESE_TOP_NETLIST build/ese_top/6_final.v]
set top_spef [input ESE_TOP_SPEF build/ese_top/6_final.spef]
set tile_netlist [input ESE_TILE_NETLIST build/ese_tile/6_final.v]
set tile_spef [input ESE_TILE_SPEF build/ese_tile/6_final.spef]
set report_dir [input ESE_FLAT_DIR build/flat]

file mkdir $report_dir
set report_file $report_dir/timing_${mode}_$corner.rpt
file delete -force $report_file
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

note "ese_top flat timing, mode $mode, corner $corner"
note "\ninputs"
foreach file [list $top_netlist $top_spef $tile_netlist $tile_spef] {
  if {$file eq "none"} {
    note "  none (top parasitics)"
    continue
  }
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
  note [format "  %-40s %11d bytes  %s" $file [file size $file] [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S"]]
}

# Cells and link
# The session runs in OpenSTA, whose hierarchical network joins a tile's
# SPEF to the top's at the tile pins. OpenROAD's hierarchical link files
# the parasitics of a net that crosses a tile boundary under a net that
# delay calculation never looks up, which left 5,045 drivers without them.
# The flow's mended clock-gate views are read, as in every flow stage.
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
read_liberty -corner $corner $liberty_dir/fakeram_256x128.lib

read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design ese_top} message] || [catch {sta::top_instance}]} {
  stop "ese_top does not link: $message"
}

# Every cell with a connected pin must have a Liberty view. Taps and fill
# have none and connect to nothing in the netlist.
set masters [dict create]
set unmodelled [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  dict incr masters $master
  if {[llength [get_lib_cells -quiet */$master]]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[llength [get_nets -quiet -of_objects $pin]]} {
      dict incr unmodelled $master
      break
    }
  }
}
if {[dict size $unmodelled]} {
  stop "cells without a Liberty view: [join [lmap {master count} $unmodelled {string cat $master " (" $count ")"}] {, }]"
}

# The tiles are u_tile_0 to u_tile_7, as the mode SDC expects.
set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set cell [get_cells -quiet u_tile_$index]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]
      || [get_property $cell ref_name] ne "ese_tile"} {
    stop "u_tile_$index is not an instance of the tile's netlist"
  }
  lappend tiles u_tile_$index
}
if {[llength [get_cells -quiet u_tile_8]]} {
  stop "the top holds more than eight tiles"
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $srams] != 6} {
  stop "the top holds [llength $srams] SRAMs in place of six"
}
note "\nlinked ese_top: [dict size $masters] masters, tiles u_tile_0 to u_tile_7, six SRAMs"

# Parasitics
# The top's SPEF goes first. A tile's SPEF then adds its side of every net
# that crosses the tile boundary to the top's network of that net, whereas
# the top's, read later, would replace the whole network.
if {$top_spef ne "none"} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts:\n$annotation"
}
# A driver with no load, such as an input port that nothing reads, has no
# parasitics to annotate.
set lines [split $annotation "\n"]
set first [lsearch -regexp $lines {Found \d+ unannotated drivers}]
set last [lsearch -regexp $lines {Found \d+ partially unannotated drivers}]
set unloaded 0
foreach name [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
  set name [string trim $name]
  set driver [get_ports -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
  }
  if {[llength $driver] == 1 && ([llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
    note "  $name drives no load"
    incr unloaded
  }
}
set unannotated [expr {$unannotated - $unloaded}]
note "\nparasitics: $unannotated drivers with loads unannotated, $partial partially unannotated"
if {$unannotated + $partial > 0} {
  set lines [split [string trim $annotation] "\n"]
  note [join [lrange $lines 0 20] "\n"]
  if {[llength $lines] > 21} {
    note "  ... [expr {[llength $lines] - 21}] more lines"
  }
  lappend failures "[expr {$unannotated + $partial}] drivers without full parasitics"
}

# Constraints
# Port budgets count from the mean clock arrival at the top's own registers,
# and sign-off, which has the tiles and SRAMs as macros, leaves both out of
# that mean. The SDC's arrival helper knows macros only from the database,
# where this session has the tiles as modules, so each time the helper is
# read its register latencies are cut back to the top's registers.
proc top_registers_only {command code result operation} {
  if {[lindex $command end] ne "/opt/signoff/sdc.tcl" || $code != 0} {
    return
  }
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {![regexp {^u_tile_\d+/} [sta::get_full_name $pin]]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only

# The test-mode SDC finds a root gate by walking back from a clock pin to
# the one output pin on each net. A net inside a tile has no output pin when
# its driver sits above the tile's port, so every gate inside a tile would
# pass for the top's root gate. Sign-off sees no gate inside a tile, so here
# a walk that starts inside a tile is answered by the walk from that tile's
# clk pin. The SDC's own walk is wrapped as soon as it is read.
proc flat_driving_gate {pin} {
  if {[regexp {^(u_tile_\d+)/} $pin -> tile]} {
    set pin $tile/clk
  }
  return [sdc_driving_gate $pin]
}

proc flat_walk {command code result operation} {
  if {[lindex $command 1] eq "driving_gate" && $code == 0} {
    catch {rename ::sdc_driving_gate {}}
    rename ::driving_gate ::sdc_driving_gate
    interp alias {} ::driving_gate {} ::flat_driving_gate
    incr ::walk_replaced
  }
}
set walk_replaced 0
trace add execution proc leave flat_walk

set ::clock_tree_built 1
if {[catch {read_sdc constraints/ese_top/$mode.sdc} message]} {
  stop "constraints/ese_top/$mode.sdc: $message"
}
if {[info commands ::clock_arrival::all_latencies] eq ""} {
  stop "the SDC did not read the clock arrival helper"
}
set_propagated_clock [all_clocks]

# Case analysis
# The mode's SDC alone sets the case values, as in sign-off. The test inputs
# must hold the values of the mode, and every register of the top must take
# one clock in the timer's arrivals. check_setup's list of registers with
# several clocks is structural: it follows the clock network through the
# fabric clock mux whatever the case values, and sign-off's timer lists the
# same fabric registers.
set case_values [dict get {func {0 0} shift {1 1} capture {1 0}} $mode]
foreach port {scan_mode scan_en} value $case_values {
  set seen [sta::pin_sim_logic_value [sta::find_pin $port]]
  note "case analysis: $port $seen"
  if {$seen ne $value} {
    stop "$port is $seen in $mode, where its SDC holds it at $value"
  }
}

# The arrivals are read off the timer's paths, which a report brings up to date
report_worst_slack -max -digits 1 > /dev/null
set top_clock_pins 0
set several {}
foreach pin [sta::all_registers -clock_pins] {
  if {[regexp {^u_tile_\d+/} [get_full_name $pin]] || [get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
    continue
  }
  set seen {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      lappend seen [lindex [[$paths next] tag] 3]
    }
    $paths finish
  }
  incr top_clock_pins
  if {[llength [lsort -unique $seen]] != 1} {
    lappend several "[get_full_name $pin] ([join [lsort -unique $seen] {, }])"
  }
}
note "registers of the top on one clock: [expr {$top_clock_pins - [llength $several]}] of $top_clock_pins"
if {[llength $several]} {
  note [join [lrange $several 0 20] "\n"]
  lappend failures "[llength $several] registers of the top with no clock or several clocks in $mode"
}

note "\nclocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
note "port budget references:"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  note "  $clock at $pin"
}

# Every shift clock must start at a root gate of the top
if {$mode ne "func"} {
  if {$walk_replaced == 0} {
    stop "the SDC defined no driving_gate walk to wrap"
  }
  foreach name {clk_shift_g0 clk_shift_g1 clk_shift_g2 clk_shift_g3 clk_shift_top} {
    set sources [lmap pin [get_property [get_clocks $name] sources] {get_full_name $pin}]
    note "$name at [join $sources {, }]"
    if {[llength $sources] == 0 || [llength [lsearch -all -regexp $sources {^u_tile_\d+/}]]} {
      stop "$name does not start at root gates of the top"
    }
  }
}

# Slack
# Recovery and removal are timed along with setup and hold
set sta_recovery_removal_checks_enabled 1
sta::redirect_string_begin
check_setup -verbose
set setup_issues [string trim [sta::redirect_string_end]]
if {$setup_issues ne ""} {
  set lines [split $setup_issues "\n"]
  note "\ncheck_setup:\n[join [lrange $lines 0 40] "\n"]"
  if {[llength $lines] > 41} {
    note "  ... [expr {[llength $lines] - 41}] more lines"
  }
}

set boundary_pins {}
foreach pin [get_pins -quiet [lmap tile $tiles {string cat $tile /*}]] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend boundary_pins $pin
  }
}
if {[llength $boundary_pins] == 0} {
  stop "no pins found on the tile boundary"
}

note "\n[format {%-6s %-22s %12s %12s %10s} check paths worst_ps tns_ps violating]"
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  note [format {%-6s %-22s %12.1f %12.1f %10d} $check all $worst $total $count]
  if {$worst < 0} {
    lappend failures [format "%s slack %.1f ps, %d endpoints" $check $worst $count]
  } elseif {$worst > 1e6} {
    lappend failures "no $check path is constrained"
  }
  set crossing [find_timing_paths -path_delay $side -through $boundary_pins -sort_by_slack]
  if {[llength $crossing]} {
    note [format {%-6s %-22s %12.1f} $check "through tile pins" [get_property [lindex $crossing 0] slack]]
  } else {
    lappend failures "no $check path crosses a tile boundary"
  }
}

# Three worst paths of each check, whatever their group. The hierarchical
# pins show where a path crosses a tile boundary.
set path_options {-format full_clock_expanded -fields {hierarchical_pins slew cap fanout} -digits 1}
sta::parse_report_path_options check_flat_timing path_options full 1
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set paths [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  note "\n[llength [lrange $paths 0 2]] worst $check paths"
  sta::redirect_string_begin
  sta::report_path_ends [lrange $paths 0 2]
  note [sta::redirect_string_end]
}

if {[llength $failures]} {
  note "\nFAIL: [join $failures {; }]"
  close $report
  exit 1
}
note "\nPASS"
close $report
