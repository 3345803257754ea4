# Holds a final ese_tile or ese_top database to the utilization, SLVT and hold-buffer targets.
# Reads the database that ESE_CHECK_ODB names.

if {![info exists ::env(ESE_CHECK_ODB)]} {
  puts "check_layout_targets: ESE_CHECK_ODB names no database"
  exit 1
}
set odb_file $::env(ESE_CHECK_ODB)
read_db $odb_file

set block [ord::get_db_block]
set level [$block getName]
if {$level ni {ese_tile ese_top}} {
  puts "check_layout_targets: $odb_file holds $level, which has no targets here"
  exit 1
}
set prefix [string map {ese_ ""} $level]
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

proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell census
# Fill, decaps and taps (row ends included) hold no logic and stay out of
# the SLVT and hold-buffer shares, but taps count toward utilization. Tiles
# and SRAMs are macros, which are held to their own levels.
set cells 0
set cell_area 0.0
set tap_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    continue
  }
  if {![string match CORE* $type]} {
    lappend unknown "[$inst getName] ($master_name, $type)"
    continue
  }
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [area $master]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_SL $master_name]} {
    incr slvt
  }

  # repair_timing names every buffer that it inserts for hold holdN
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $master_name]} {
      lappend unknown "[$inst getName] ($master_name, not a buffer)"
    }
    incr hold_buffers
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {[llength $unknown]} {
  puts "check_layout_targets: [llength $unknown] instances not understood: [join [lrange $unknown 0 7] {, }]"
  exit 1
}
if {$cells == 0} {
  puts "check_layout_targets: $odb_file has no standard cells"
  exit 1
}

# Tile utilization without fill
if {$level eq "ese_tile"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {$core_area > 0 ? ($cell_area + $tap_area) / $core_area : 0.0}]
  check tile_utilization [expr {$utilization >= 0.58}] \
    [format "%.1f%% (%.1f um2 of cells and %.1f um2 of taps in %.1f um2 of core), at least 58%%" \
      [expr {100 * $utilization}] $cell_area $tap_area $core_area]
}

# SLVT share
set share [expr {double($slvt) / $cells}]
check ${prefix}_slvt_share [expr {$share <= 0.25}] \
  [format "%.2f%% (%d of %d cells), at most 25%%" [expr {100 * $share}] $slvt $cells]

# Hold buffers
set share [expr {$hold_area / $cell_area}]
check ${prefix}_hold_buffer_share [expr {$share < 0.08}] \
  [format "%.2f%% (%d buffers, %.1f of %.1f um2 of cells), under 8%%" [expr {100 * $share}] $hold_buffers $hold_area $cell_area]

if {$failures} {
  puts "check_layout_targets: $failures checks failed on $odb_file"
  exit 1
}
puts "check_layout_targets: all checks passed on $odb_file"
