# ese_top scan segments: 32 segments of the top's flops stitched by location ahead of the tiles' chains

source flow/ese_top/settings.tcl
read_db $top_build/3_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 32
set tile_chains 4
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
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops for $chain_count segments"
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

# Fabric flops first
# In test modes the fabric flops take the top's pulse through the fabric
# clock mux, later than the other top flops. A shift from a core flop into a
# fabric flop would then fight hold, so the fabric flops lead the order and
# the one step between the two kinds goes from fabric to core. A fabric flop
# is one whose clock net is not driven by a clock gate.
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
set ordered [concat $fabric $core]
puts "chains: [llength $fabric] fabric flops lead [llength $core] core flops"

# Segments to chains
# The spine is cut into 32 equal stretches from west to east. Chain c ends in
# tile c / 4, whose column is (c / 4) mod 4, so each column takes eight
# stretches in turn: the north tile's four chains, then the south tile's.
set chain_order {}
for {set column 0} {$column < 4} {incr column} {
  foreach tile [list $column [expr {$column + 4}]] {
    for {set local 0} {$local < $tile_chains} {incr local} {
      lappend chain_order [expr {$tile * $tile_chains + $local}]
    }
  }
}

set segments [dict create]
set start 0
for {set stretch 0} {$stretch < $chain_count} {incr stretch} {
  set end [expr {($stretch + 1) * $flop_count / $chain_count}]
  dict set segments [lindex $chain_order $stretch] [lrange $ordered $start [expr {$end - 1}]]
  set start $end
}

# Stitch
# The net that reached the tile's scan_in from its port, port buffer and any
# repair buffers included, now feeds the segment's first flop, and the last
# flop's QN drives the tile's scan_in.
for {set chain 0} {$chain < $chain_count} {incr chain} {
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
