# ese_tile flow settings by stage

set tile_build build/ese_tile

# Floorplan
# The routed tile must read 58% without fill. Taps, the tree and repair grow
# the tile by about 9% over its scan netlist, and rounding up to an even row
# count adds up to 3% to the core, so the floorplan sizes the core for the
# scan netlist at 58 / 1.05 = 55% (57.1% routed with 1.07, 58.6% with 1.05).
set routed_utilization 0.58
set area_growth 1.05
set aspect_ratio 2.0
set row_height 0.270
set site_width 0.054

# The core keeps two rows clear under the pin edge and the spine edge, where
# the pins stand, and 0.216 um on the sides (a multiple of both the site and
# the M1 pitch).
set core_margin_y 0.540
set core_margin_x 0.216

# Pins
set pin_edge top
set spine_edge bottom
set signal_pin_layer M5
set signal_pin_width 0.024
set signal_pin_length 0.240

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set supply_pin_layer M6

# Placement
set place_density 0.62

# Scan chains
# Tile chain k is chain 4t + k of the top, for tile t, so the top's 32
# chains need four here.
set scan_chains 4

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
