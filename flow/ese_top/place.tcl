# ese_top global placement, port buffers and electrical repair

source flow/ese_top/settings.tcl
read_db $top_build/2_6_pdn.odb

set corners slow
source flow/common/asap7.tcl
source flow/ese_top/views.tcl

set ::ese_scan_enable_free 1
read_sdc constraints/ese_top/func.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffers that ABC left in the netlist are rebuilt by repair_design after placement
remove_buffers

# Shared logic
# The flops of the AHB-Lite slave, the crossing, the registers, the table
# port, the sequencer and the swap engine stay at the west end of the spine,
# where AHB-Lite enters, and their gates follow them. The region stops short
# of settings SRAM 0 to leave its registers room in front of its pins. The
# root gates, the spine stages and the SRAM registers are left free, so that
# each can sit by the tile or SRAM it serves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_sram [[$block findInst u_settings_0.u_ram] getBBox]
set tile_south [[$block findInst u_tile_4] getBBox]
set tile_north [[$block findInst u_tile_0] getBBox]
set region [odb::dbRegion_create $block shared_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [[$block getCoreArea] xMin] [$tile_south yMax] \
  [expr {[$first_sram xMin] - round($sram_register_room * $dbu)}] [$tile_north yMin]
set group [odb::dbGroup_create $region shared_logic]
set shared 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(ahb_slave|cdc|regs|table_port|sequencer|swap)\.} [$inst getName]]} {
    $group addInst $inst
    incr shared
  }
}
puts "place: $shared registers of the shared logic kept at the west end of the spine"

# Tile root gates
# Each tile's root gate is fixed in the spine 8 um from the tile's clk pin,
# so the gated net is short and every tile sees the same gate-to-pin delay.
# The gate stands 3 um east of the pin and below the strip along the tile's
# edge, where the load bus from the settings SRAM fills the layers above the
# SRAM: a gate right at the pin left the tree no way in, and global routing
# took its clock input 700 um round the tile row. The clock tree then
# balances the nine root gates' clock inputs.
proc nearest_row {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row near $x $y"
  }
  return $best
}

set site_dbu [expr {round($site_width * $dbu)}]
set gate_offset_x 3.0
set gate_offset_y 8.0
for {set tile 0} {$tile < 8} {incr tile} {
  set tile_inst [$block findInst u_tile_$tile]
  set pin_box [[$tile_inst findITerm clk] getBBox]
  set gate [$block findInst u_clock_ctrl.u_gate_tile_$tile.u_icg]
  if {$gate eq "NULL"} {
    error "no root gate for u_tile_$tile"
  }
  # ICGx1 took 124 ps to drive the tile's clk pin at the slow corner, and the
  # tile's view assumes a sharp edge there
  replace_cell [get_cells u_clock_ctrl.u_gate_tile_$tile.u_icg] ICGx4_ASAP7_75t_L
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 + round($gate_offset_x * $dbu)}]
  if {$tile < 4} {
    set row [nearest_row $pin_x [expr {[[$tile_inst getBBox] yMin] - $gate_height - round($gate_offset_y * $dbu)}]]
  } else {
    set row [nearest_row $pin_x [expr {[[$tile_inst getBBox] yMax] + round($gate_offset_y * $dbu)}]]
  }
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set x [expr {$pin_x - $gate_width / 2}]
  set x [expr {[$row_box xMin] + $site_dbu * round(double($x - [$row_box xMin]) / $site_dbu)}]
  $gate setOrient [$row getOrient]

  # Step east past a tap cell in the way
  set blockers {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      if {[$box yMin] == $y} {
        lappend blockers [list [$box xMin] [$box xMax]]
      }
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach blocker $blockers {
      lassign $blocker blocker_min blocker_max
      if {$x < $blocker_max && $x + $gate_width > $blocker_min} {
        set x $blocker_max
        set moved 1
      }
    }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
}

global_placement -timing_driven -routability_driven -density $place_density

# Port buffers
# Every port that switches gets a buffer beside its pin. For the pin bus that
# is in the north or south channel, right over the tile pin it serves.
# Neither buffer_ports nor repair_design touches a net under case analysis,
# so scan_mode, which fans out to every test mux, is freed until both are done.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_tie_fanout -separation 2.0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2.0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Setup repair on ideal clocks, with 20 ps in hand for the tree. Hold waits
# for the clock tree, which must balance the top's registers against the root
# gates and the tiles' own tree.
repair_timing -setup -setup_margin 20

# The port buffers of the west edge and the repair buffers that landed at the
# west end join the group, because the legalizer keeps every other cell out
# of the region.
set west_end [lindex [$region getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= [$west_end xMin] && $x <= [$west_end xMax] && $y >= [$west_end yMin] && $y <= [$west_end yMax]} {
    $group addInst $inst
  }
}

# The new buffers and tie cells need their supply pins joined
global_connect

detailed_placement

# The region has done its work once the cells are legal, and later stages
# move cells only locally. It is dropped because check_placement stops with
# a range error on a design that holds a group.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
check_placement -verbose

report_design_area

write_db $top_build/3_place.odb
