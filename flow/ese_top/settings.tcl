# ese_top flow settings by stage

set top_build build/ese_top
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Scan
# These registers stay out of the chains: the shift phase counter, the
# root-gate enables and scan_phase (all on the ungated clock), the rst_n
# synchronizer, and the first stage of each synchronizer in the crossing,
# which must feed its second stage and nothing else. The database escapes
# the brackets of flattened names.
set unscanned_patterns {
  {^u_clock_ctrl\.}
  {^u_reset_sync\.sync_q\\?\[}
  {^u_cdc\.[a-z]+_sync_q\\?\[0\\?\]}
}

# Chains
# Chain c runs through a segment of top flops and then through chain c mod 4
# of tile c / 4. The top's scan flops, in their order along the spine from
# west to east, are cut into equal stretches. Chain c ends in tile c / 4,
# whose column is (c / 4) mod 4, so each column takes eight stretches in
# turn: the north tile's four chains, then the south tile's. The chain stage
# stitches by this cut, and the CI chain check adds the tile's chain lengths
# to it.
set scan_chains 32

proc segment_cut {flop_count} {
  global scan_chains
  set tile_chains [expr {$scan_chains / 8}]
  set chain_order {}
  for {set column 0} {$column < 4} {incr column} {
    foreach tile [list $column [expr {$column + 4}]] {
      for {set local 0} {$local < $tile_chains} {incr local} {
        lappend chain_order [expr {$tile * $tile_chains + $local}]
      }
    }
  }
  set cut {}
  set start 0
  for {set stretch 0} {$stretch < $scan_chains} {incr stretch} {
    set end [expr {($stretch + 1) * $flop_count / $scan_chains}]
    lappend cut [lindex $chain_order $stretch] [expr {$end - $start}]
    set start $end
  }
  return $cut
}

# Floorplan
set row_height 0.270
set site_width 0.054

# Tile x positions are multiples of 0.432 um, the least common multiple of
# the site width and the M5 pitch, so that the tile's M5 pins fall on the
# top's M5 tracks and the top's pin-bus ports can sit straight above them.
set tile_grid_x 0.432

# Channels. West and east of the rows and between the tiles of a row we keep
# 4.32 um (4.70 um between tiles once they sit on the 0.432 um grid), which
# carries the power straps and the clock trunk but no cells.
# The north and south channels hold the pin-bus port buffers in 20 rows
# inside a core margin of two rows (5.94 um in all). The spine is 333 rows
# (89.91 um): an upright 84 um SRAM with 3 um of rows above and below it.
set side_channel 4.320
set tile_gap 4.320
set core_margin_x 0.216
set core_margin_y 0.540
set edge_channel_rows 20
set spine_rows 333

# Macros
# Settings SRAM j stands in column j and the result SRAMs straddle the gaps
# between columns 0 and 1 and between columns 2 and 3. The pin side of each
# SRAM faces open spine, where its registers and hold buffers go.
set sram_master fakeram_256x128
set macro_halo_x 2.160
set macro_halo_y 0.540

# Pins
set edge_pin_layer M5
set west_pin_layer M4
set pin_width 0.024
set pin_length 0.240

# Taps
# Row pieces under 10 um (beside the tiles at the die's side edges) are
# dropped, so that no cell lands in a side channel.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 10.0

# Pin-edge keep-out. The tiles' pin-bus pins sit on M5 at the tile edge, and
# a top M5 strap that ends right above a pin leaves the router no room to
# step off it (M5 may not bend), which shorted pin-bus nets to VSS. The four
# rows next to each pin edge stay empty, and M5 straps stop 0.756 um from it.
set pin_edge_rows 4
set pin_edge_strap_keepout 0.756

# Power grid
# M1 and M2 rails and M5 and M6 straps feed the standard cells as in the
# tile. M7 straps join the tiles' M6 supply pins, densely over the tiles and
# every 5.4 um elsewhere to leave M7 tracks in the spine. M8 and M9 form the
# mesh under the bumps. M8 is at its 2 um width limit, and M9 straps are
# 4 um wide with the 1 um spacing that wide metal needs. Every layer of the
# kit has about 0.4 ohm a square, so the mesh needs this much metal to keep
# the top's drop under 1.9% (see the IR report of the placed top).
# Both mesh pitches divide the 50 um bump pitch and put the VSS strap half
# a pitch from the VDD strap, so every bump pad sits over the same straps.
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set m7_strap_width 0.544
set m7_strap_spacing 0.256
set m7_strap_pitch 5.400
set tile_m7_strap_spacing 0.256
set tile_m7_strap_pitch 1.600
set m8_strap_width 2.000
set m8_strap_spacing 1.125
set m8_strap_pitch 6.250
set m9_strap_width 4.000
set m9_strap_spacing 1.000
set m9_strap_pitch 10.000

# Bumps
# VDD and VSS alternate on a 50 um area array, so each rail's bumps are
# 71 um apart on the diagonal. A pad is taken as 16 um square.
set bump_pitch 50.0
set bump_pad 16.0
set pad_pieces 4

# Placement
# The shared logic's region ends 20 um short of settings SRAM 0, which leaves
# the strip in front of the SRAM's pins to its 270 wrapper registers.
set place_density 0.55
set sram_register_room 20.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
