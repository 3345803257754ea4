# ese_tile outline: a 2:1 die sized from the scan netlist

source flow/ese_tile/settings.tcl
read_db $tile_build/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core area
# A scan netlist of 3,400 um2 gives 3,400 * 1.07 / 0.58 = 6,270 um2, which
# is a core of about 112 x 56 um.
set core_area [expr {$cell_area * $area_growth / $routed_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

# Round the rows up to an even count, so that the core starts and ends on the
# same rail, then make the die twice as wide as it is high.
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set die_height [expr {$rows * $row_height + 2 * $core_margin_y}]
set sites [expr {int(ceil(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $core_margin_x}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, die %.3f x %.3f um, %d rows, %.1f%% of the core" \
  $cell_area $die_width $die_height $rows \
  [expr {100 * $cell_area / (($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y))}]]

write_db $tile_build/2_2_floorplan.odb
