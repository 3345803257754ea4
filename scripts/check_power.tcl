#!/usr/bin/env tclsh
# Idle-to-full-load power ratio and shift IR drop of one level, from its signoff power runs
# Usage: scripts/check_power.tcl LEVEL [FOLDER]
package require json

if {[llength $argv] < 1 || [llength $argv] > 2} {
  puts stderr "usage: scripts/check_power.tcl LEVEL \[FOLDER\]"
  exit 2
}
set level [lindex $argv 0]
set folder [expr {[llength $argv] == 2 ? [lindex $argv 1] : "build/power"}]
set idle_limit_pct 15.0

proc fail {text} {
  puts "power: FAIL, $text"
  exit 1
}

# Each run must have passed its power check on the expected workload and mode,
# so that a folder left from another run is never read as this one.
proc load_run {folder block run workload mode} {
  set path $folder/${block}_$run/report.json
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} report]} {
    fail "$path is not JSON"
  }
  if {![dict exists $report name] || [dict get $report name] ne $block} {
    fail "$path is not a run of $block"
  }
  if {![dict exists $report checks power status]} {
    fail "$path has no power check"
  }
  set status [dict get $report checks power status]
  if {$status ne "pass"} {
    fail "the power check of $path is $status"
  }
  set found 0
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      set found [regexp {on the run (\S+), mode (\S+),} [dict get $item text] -> ran ran_mode]
    }
  }
  if {!$found} {
    fail "$path names no workload in its power total"
  }
  if {$ran ne $workload || $ran_mode ne $mode} {
    fail "$path ran $ran in $ran_mode, not $workload in $mode"
  }
  return $report
}

proc figure {report name} {
  if {![dict exists $report figures $name]} {
    fail "[dict get $report name] has no figure $name"
  }
  set value [dict get $report figures $name]
  if {![string is double -strict $value]} {
    fail "$name of [dict get $report name] is $value"
  }
  return $value
}

# Macros and pads are left out, which takes the SRAMs and the hardened tiles
# out of the top's figure
proc cell_power {report} {
  return [expr {[figure $report power_mw] - [figure $report macro_power_mw] - [figure $report pad_power_mw]}]
}

proc database {report} {
  set hashes {}
  dict for {path hash} [dict get $report inputs] {
    if {[string match *.odb $path]} {
      lappend hashes $path $hash
    }
  }
  return $hashes
}

# Runs of this level
set full [load_run $folder $level full test=workload func]
set idle [load_run $folder $level idle test=idle func]
set shift [load_run $folder $level shift test=shift shift]

set layout [database $full]
if {$layout eq ""} {
  fail "the full-load run names no database"
}
foreach {run report} [list idle $idle shift $shift] {
  if {[database $report] ne $layout} {
    fail "the $run run is not on the full-load run's database"
  }
}

set full_mw [cell_power $full]
set idle_mw [cell_power $idle]
set scope $level
puts [format "%-8s full load %8.4f mW, idle %8.4f mW (standard cells)" $level $full_mw $idle_mw]

# The top's tiles are macros there, and their power is a fixed figure from
# their own run. Add each copy's standard-cell power from the tile's own full
# and idle runs instead, so the ratio is the chip's.
if {[string match ese_top* $level]} {
  set tile_full [load_run $folder ese_tile full test=workload func]
  set tile_idle [load_run $folder ese_tile idle test=idle func]
  set table $folder/${level}_full/power/instances.tsv
  if {![file isfile $table]} {
    fail "$table is missing"
  }
  set handle [open $table]
  set copies 0
  foreach line [split [read $handle] \n] {
    if {[lindex [split $line \t] 1] eq "ese_tile"} {
      incr copies
    }
  }
  close $handle
  if {$copies == 0} {
    fail "$table holds no ese_tile"
  }
  set full_mw [expr {$full_mw + $copies * [cell_power $tile_full]}]
  set idle_mw [expr {$idle_mw + $copies * [cell_power $tile_idle]}]
  set scope chip
  puts [format "%-8s full load %8.4f mW, idle %8.4f mW (with %d tiles)" $scope $full_mw $idle_mw $copies]
}

if {$full_mw <= 0} {
  fail "full-load power is $full_mw mW"
}
set ratio_pct [expr {100.0 * $idle_mw / $full_mw}]

# The level's share of the IR limit, from the limits file that its
# configuration includes
set config signoff/$level.toml
if {![file isfile $config]} {
  fail "$config is missing"
}
set handle [open $config]
set found [regexp -line {^include\s*=\s*"([^"]+)"} [read $handle] -> limits]
close $handle
if {!$found || ![file isfile $limits]} {
  fail "$config includes no limits file"
}
set handle [open $limits]
set section ""
set share ""
foreach line [split [read $handle] \n] {
  regexp {^\s*\[\[?([\w.]+)\]\]?\s*(#.*)?$} $line -> section
  if {$section eq "limits"} {
    regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> share
  }
}
close $handle
if {![string is double -strict $share]} {
  fail "$limits gives no ir_drop_pct under \[limits\]"
}

if {![dict exists $shift checks ir status]} {
  fail "the shift run has no IR check"
}
set ir_status [dict get $shift checks ir status]
set drop_pct [figure $shift ir_drop_pct]
puts [format "%-8s idle / full load %6.2f%% (at most %g%%)" $scope $ratio_pct $idle_limit_pct]
puts [format "%-8s shift IR drop %8.4f%% (at most %g%%), IR check %s" $level $drop_pct $share $ir_status]

set failed {}
if {$ratio_pct > $idle_limit_pct} {
  lappend failed "idle power is [format %.2f $ratio_pct]% of full load"
}
if {$drop_pct > $share} {
  lappend failed "shift IR drop is [format %.4f $drop_pct]% against $share%"
}
if {$ir_status ne "pass"} {
  lappend failed "the shift run's IR check is $ir_status"
}
if {[llength $failed] > 0} {
  fail [join $failed ", "]
}
puts "power: PASS"
