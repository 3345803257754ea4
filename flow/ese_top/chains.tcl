# ese_top scan segments: 32 segments of the top's flops stitched by location ahead of the tiles' chains

source flow/ese_top/settings.tcl
read_db $top_build/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tile_chains [expr {$scan_chains / 8}]
set column_width [expr {round(10.0 * $dbu)}]

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains segments"
}

# Order along the spine
# Columns of 10 um are walked north and south in turn from the west end, so
# that the order follows the spine and each segment stays in one stretch.
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set column [expr {$x / $column_width}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $along $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $entry 2]
}

# Fabric flops
# A fabric flop sits on hclk in functional mode, so one that heads a chain
# puts scan_in on an hclk path with the input delay of a core port, and a
# shift between core and fabric flops is a crossing in that mode. The
# fabric flops therefore stay in as few blocks as possible, each behind a
# few core flops of its segment. A fabric flop is one whose clock net is
# not driven by a clock gate.
set fabric {}
set core {}
foreach inst $ordered {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend core $inst
  } else {
    lappend fabric $inst
  }
}
puts "chains: [llength $fabric] fabric flops and [llength $core] core flops"

# Segments to chains
# The stretches of the settings' segment cut are filled from west to east.
# The fabric flops, at the west end, go into the first stretches after
# head_flops core flops each.
set head_flops 4
set segments [dict create]
foreach {chain length} [segment_cut $flop_count] {
  set fabric_count [expr {min([llength $fabric], $length - 2 * $head_flops)}]
  set segment [lrange $core 0 [expr {$head_flops - 1}]]
  lappend segment {*}[lrange $fabric 0 [expr {$fabric_count - 1}]]
  set fill [expr {$length - [llength $segment]}]
  lappend segment {*}[lrange $core $head_flops [expr {$head_flops + $fill - 1}]]
  set core [lrange $core [expr {$head_flops + $fill}] end]
  set fabric [lrange $fabric $fabric_count end]
  dict set segments $chain $segment
}
if {[llength $core] != 0 || [llength $fabric] != 0} {
  error "[llength $core] core and [llength $fabric] fabric flops left over after the cut"
}

# Segment order, for the tree stage's choice of chain heads and the run record
set listing [open $top_build/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts $listing "$chain [lmap inst [dict get $segments $chain] {$inst getName}]"
}
close $listing

# Stitch
# The net that reached the tile's scan_in from its port, port buffer and any
# repair buffers included, now feeds the segment's first flop, and the last
# flop's QN drives the tile's scan_in.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile [expr {$chain / $tile_chains}]
  set local [expr {$chain % $tile_chains}]
  set tile_input [[$block findInst u_tile_$tile] findITerm "scan_in\[$local\]"]
  set previous [$tile_input getNet]
  if {$previous eq "NULL"} {
    error "u_tile_$tile/scan_in\[$local\] is not connected"
  }
  $tile_input disconnect

  foreach inst [dict get $segments $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tile_input connect $previous
  puts "chain $chain: [llength [dict get $segments $chain]] top flops, then u_tile_$tile chain $local"
}

write_db $top_build/3_1_chains.odb
write_verilog $top_build/3_1_chains.v
