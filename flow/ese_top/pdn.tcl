# ese_top power grid, from the cell rails to the M8 and M9 mesh under the bumps

source flow/ese_top/settings.tcl
read_db $top_build/2_5_taps.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# Standard cells and the mesh
# M5 and M6 stop at the tiles, which block M1 to M6. M7 and above cross them.
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset [expr {$m7_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing -pitch $m9_strap_pitch -offset [expr {$m9_strap_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays above M6 break the cut spacing of the kit's
# deck, so these connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles bring VDD and VSS out on M6 straps. Over each tile a denser set of
# M7 straps (the kit allows no M7 wider than 0.544 um) takes the tile's
# current up to the mesh, and drops vias onto every M6 strap it crosses.
define_pdn_grid -name tiles -macro -cells ese_tile
add_pdn_stripe -grid tiles -layer M7 -width $m7_strap_width -spacing $tile_m7_strap_spacing -pitch $tile_m7_strap_pitch -offset [expr {$tile_m7_strap_pitch / 2}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# SRAMs
# The SRAMs have their supply on M4 across their full width. The M5 straps
# of the top grid pass over them and take vias down to M4.
define_pdn_grid -name srams -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid srams -layers {M4 M5}

# M5 keep-out over the tiles' pin edges, for pdngen only
set keepout [expr {round($pin_edge_strap_keepout * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ese_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set bottom [$box yMax]
    set top [expr {[$box yMax] + $keepout}]
  } else {
    set bottom [expr {[$box yMin] - $keepout}]
    set top [$box yMin]
  }
  lappend keepouts [odb::dbObstruction_create $block $m5 [$box xMin] $bottom [$box xMax] $top]
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# Bumps
# The bump array is centred on the die. VDD takes the sites whose column and
# row add up to an even number and VSS the others, so neighbours alternate.
# Each bump feeds the M9 straps of its own rail under its pad. Each strap
# under a pad is cut into four pins along its length, so that the analysis
# feeds the whole pad and not one point of it.
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set straps [dict create]
foreach net_name {VDD VSS} {
  dict set straps $net_name,M8 {}
  dict set straps $net_name,M9 {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m9} {
        dict lappend straps $net_name,M9 [list [$box xMin] [$box xMax]]
      } elseif {[$box getTechLayer] eq $m8} {
        dict lappend straps $net_name,M8 [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach layer {M8 M9} {
    dict set straps $net_name,$layer [lsort -unique [dict get $straps $net_name,$layer]]
  }
}

# Each pad is centred on the gap between a VDD strap and the VSS strap next
# to it, on M9 across and on M8 along, so that it covers as many straps of
# one rail as of the other. The bump pitch is a whole number of strap
# pitches on both layers, so every site lands on such a gap, and the array
# moves from the die's centre by at most a quarter of a strap pitch.
proc gap_centre {nominal vdd_strap pitch dbu} {
  lassign $vdd_strap low high
  set gap [expr {($low + $high) / 2.0 / $dbu + $pitch / 4.0}]
  return [expr {$gap + round(($nominal - $gap) / ($pitch / 2.0)) * $pitch / 2.0}]
}
set die [$block getDieArea]
set bump_columns [expr {int([$die dx] / double($dbu) / $bump_pitch)}]
set bump_rows [expr {int([$die dy] / double($dbu) / $bump_pitch)}]
set first_x [gap_centre [expr {([$die dx] / double($dbu) - ($bump_columns - 1) * $bump_pitch) / 2}] \
  [lindex [dict get $straps VDD,M9] 0] $m9_strap_pitch $dbu]
set first_y [gap_centre [expr {([$die dy] / double($dbu) - ($bump_rows - 1) * $bump_pitch) / 2}] \
  [lindex [dict get $straps VDD,M8] 0] $m8_strap_pitch $dbu]

proc covered {ranges low high dbu} {
  set count 0
  foreach range $ranges {
    lassign $range strap_low strap_high
    if {min($strap_high, $high) - max($strap_low, $low) >= $dbu} {
      incr count
    }
  }
  return $count
}

set sources {}
set coverage {}
foreach net_name {VDD VSS} sig_type {POWER GROUND} parity {0 1} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set pad_left [expr {round(($x - $bump_pad / 2) * $dbu)}]
      set pad_right [expr {round(($x + $bump_pad / 2) * $dbu)}]
      set pad_bottom [expr {round(($y - $bump_pad / 2) * $dbu)}]
      set pad_top [expr {round(($y + $bump_pad / 2) * $dbu)}]
      lappend coverage [list $net_name \
        [covered [dict get $straps $net_name,M9] $pad_left $pad_right $dbu] \
        [covered [dict get $straps $net_name,M8] $pad_bottom $pad_top $dbu]]
      set pieces 0
      foreach strap [dict get $straps $net_name,M9] {
        lassign $strap left right
        set left [expr {max($left, $pad_left)}]
        set right [expr {min($right, $pad_right)}]
        if {$right - $left < $dbu} {
          continue
        }
        for {set piece 0} {$piece < $pad_pieces} {incr piece} {
          set bottom [expr {$pad_bottom + ($pad_top - $pad_bottom) * $piece / $pad_pieces}]
          set top [expr {$pad_bottom + ($pad_top - $pad_bottom) * ($piece + 1) / $pad_pieces}]
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 $left $bottom $right $top
          $bpin setPlacementStatus FIRM
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
          incr pieces
        }
      }
      if {$pieces == 0} {
        error "no $net_name strap under the bump at $x $y"
      }
    }
  }
}

# Every pad must cover the same number of M9 and of M8 straps of its rail
set counts [lsort -unique [lmap pad $coverage {lrange $pad 1 2}]]
if {[llength $counts] != 1} {
  error "bump pads cover unequal numbers of straps of their rail (M9 M8): $counts"
}
puts [format "bumps: array at %.3f %.3f um, %d pads, each over %d M9 and %d M8 straps of its rail, %d VDD and %d VSS feed points" \
  $first_x $first_y [llength $coverage] {*}[lindex $counts 0] [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

# The same pieces, as source points for sign-off's [power] table
set channel [open $top_build/bump_sources.toml w]
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  foreach point [dict get $sources $net_name] {
    puts $channel "  $point,"
  }
  puts $channel "\]"
}
close $channel

check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_build/2_6_pdn.odb
