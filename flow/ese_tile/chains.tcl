# ese_tile scan chains: four chains stitched by location from scan_in[k] to scan_out[k]

source flow/ese_tile/settings.tcl
read_db $tile_build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set column_width [expr {round(2.16 * $dbu)}]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]

# Columns of 2.16 um, walked up and down in turn
proc serpentine {members direction} {
  global column_width
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Chain order
# The ports stand at the east end of the spine edge. Each chain takes one
# horizontal band of the flops, runs west through its lower half and comes
# back east through its upper half, so both of its ends lie near the ports.
set by_height [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $scan_chains}]
  set band [lrange $by_height $start [expr {$end - 1}]]
  set half [expr {[llength $band] / 2}]
  set lower [lrange $band 0 [expr {$half - 1}]]
  set upper [lrange $band $half end]
  lappend chains [concat [serpentine $lower -1] [serpentine $upper 1]]
  set start $end
}

# scan_out is tied low in the RTL through its port buffer, so the buffer is
# reused for the chain end and the tie cell goes.
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set out_buffer [[$out_net getFirstOutput] getInst]
  set tied [[$out_buffer findITerm A] getNet]
  if {$tied ni $tie_nets} {
    lappend tie_nets $tied
  }
  set last [lindex $chains $chain end]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect [[$last findITerm QN] getNet]
}
foreach net $tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Stitch
# Each scan_in gets a port buffer beside its pin, since buffer_ports skipped
# the ports while they drove nothing.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  $buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous

  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}

global_connect
detailed_placement
check_placement -verbose

write_db $tile_build/3_1_chains.odb
