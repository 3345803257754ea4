# Traces the scan chains of ese_tile or ese_top from each scan_in[c] to scan_out[c].
# Reads ESE_CHECK_ODB if set, else the routed tile. On the top, the tile's
# own chains are traced in ESE_TILE_ODB if set, else in the final tile.
# ESE_CHAIN_PLAN marks a top that is not yet stitched, whose segments then
# count as the segment cut gives them. ESE_ECO_NETLISTS names the synthesized
# netlists before and after an ECO, whose added scan flops join one chain.

source flow/ese_tile/settings.tcl
set tile_chain_count $scan_chains

set odb_file $tile_build/5_3_fill.odb
if {[info exists ::env(ESE_CHECK_ODB)]} {
  set odb_file $::env(ESE_CHECK_ODB)
}
read_db $odb_file

set block [ord::get_db_block]
set level [$block getName]
if {$level ni {ese_tile ese_top}} {
  puts "check_chains: $odb_file holds $level, which has no chains here"
  exit 1
}
if {$level eq "ese_top"} {
  source flow/ese_top/settings.tcl
}
set chain_count $scan_chains
set plan [info exists ::env(ESE_CHAIN_PLAN)]
set balance_limit 0.05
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

# Scan outputs, scan flops and tile scan inputs that a net reaches through
# buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list tile $inst $index]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Walks one chain from the net of its scan input. Returns the flops passed
# before a tile, the tile chains passed as {instance chain}, the flops
# passed after the last tile, and where the chain ends.
proc trace {net} {
  set before {}
  set after {}
  set tiles {}
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net]
    set length [expr {[llength $before] + [llength $after]}]
    if {[llength $loads] != 1} {
      return [list $before $tiles $after "[llength $loads] scan loads after $length flops"]
    }
    lassign [lindex $loads 0] kind target index
    if {$kind eq "port"} {
      return [list $before $tiles $after $target]
    }
    if {$kind eq "tile"} {
      lappend tiles [list [$target getName] $index]
      set net [[$target findITerm "scan_out\[$index\]"] getNet]
      if {$net eq "NULL"} {
        return [list $before $tiles $after "[$target getName] scan_out\[$index\] with no net"]
      }
      continue
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      return [list $before $tiles $after "$name met twice"]
    }
    dict set seen $name 1
    if {[llength $tiles]} {
      lappend after $target
    } else {
      lappend before $target
    }
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $before $tiles $after "$name has no QN net"]
    }
  }
}

# Tile chains
# On the top, each tile chain counts with the length that it has in the
# tile's own database.
set tile_lengths [dict create]
if {$level eq "ese_top"} {
  set tile_file $tile_build/6_final.odb
  if {[info exists ::env(ESE_TILE_ODB)]} {
    set tile_file $::env(ESE_TILE_ODB)
  }
  if {![file exists $tile_file]} {
    puts "check_chains: no tile database $tile_file"
    exit 1
  }
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $tile_file
  set tile_block [[$tile_db getChip] getBlock]
  for {set chain 0} {$chain < $tile_chain_count} {incr chain} {
    set port [$tile_block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      check "tile chain $chain" 0 "scan_in\[$chain\] of the tile has no net"
      continue
    }
    lassign [trace [$port getNet]] flops - - ending
    dict set tile_lengths $chain [llength $flops]
    check "tile chain $chain" [expr {$ending eq "scan_out\[$chain\]"}] \
      "scan_in\[$chain\] through [llength $flops] flops to $ending in $tile_file"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Segment cut
# Before the chain stage every top segment counts with the length that the
# cut gives it, and its flops are not traced.
set segment_lengths [dict create]
if {$plan} {
  if {$level ne "ese_top"} {
    puts "check_chains: a chain plan is checked only on the top"
    exit 1
  }
  check "chain plan" [expr {$chain_count == 8 * $tile_chain_count}] \
    "$chain_count top chains for 8 tiles of $tile_chain_count chains"
  foreach {chain length} [segment_cut $scan_flops] {
    dict incr segment_lengths $chain $length
  }
}

# ECO flops
# The ECO's stage stitches each added scan flop next to the nearest top scan
# flop, so which chain takes it is known only once it is placed. All of them
# therefore count on the longest chain. A flop of a synthesized netlist
# becomes a scan flop unless the scan stage keeps it out of the chains.
proc netlist_scan_flops {file} {
  global unscanned_patterns
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S*DFF\S*)\s+\\?(\S+)\s*\($} $line -> master name]} {
      continue
    }
    set kept 0
    foreach pattern $unscanned_patterns {
      if {[regexp $pattern $name]} {
        set kept 1
      }
    }
    if {!$kept} {
      incr count
    }
  }
  close $channel
  return $count
}

set added_flops 0
if {[info exists ::env(ESE_ECO_NETLISTS)]} {
  lassign $::env(ESE_ECO_NETLISTS) base_netlist eco_netlist
  foreach file [list $base_netlist $eco_netlist] {
    if {$file eq "" || ![file exists $file]} {
      puts "check_chains: no netlist '$file'"
      exit 1
    }
  }
  set base_flops [netlist_scan_flops $base_netlist]
  set eco_flops [netlist_scan_flops $eco_netlist]
  set added_flops [expr {$eco_flops - $base_flops}]
  check "ECO netlists" [expr {$base_flops == $scan_flops && $added_flops >= 0}] \
    "$base_flops scan flops in $base_netlist ($scan_flops in the database), $eco_flops in $eco_netlist"
}

# Walk each chain
# Chain c of the top passes its segment of top flops and then chain c mod 4
# of tile c / 4, with no top flop after the tile.
set lengths {}
set visited [dict create]
set repeated 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check "chain $chain" 0 "scan_in\[$chain\] has no net"
    lappend lengths 0
    continue
  }
  lassign [trace [$port getNet]] before tiles after ending
  foreach flop [concat $before $after] {
    set name [$flop getName]
    if {[dict exists $visited $name]} {
      incr repeated
    }
    dict set visited $name $chain
  }
  set length [expr {[llength $before] + [llength $after]}]
  set route "[llength $before] flops"
  set expected {}
  if {$level eq "ese_top"} {
    set expected [list [list u_tile_[expr {$chain / $tile_chain_count}] [expr {$chain % $tile_chain_count}]]]
    set route "[llength $before] top flops"
    if {$plan} {
      set segment [expr {[dict exists $segment_lengths $chain] ? [dict get $segment_lengths $chain] : 0}]
      incr length $segment
      set route "a segment of $segment top flops"
    }
    foreach tile $tiles {
      lassign $tile inst index
      set tile_length [expr {[dict exists $tile_lengths $index] ? [dict get $tile_lengths $index] : 0}]
      incr length $tile_length
      append route " and $inst chain $index ($tile_length flops)"
    }
    if {[llength $after]} {
      append route ", then [llength $after] top flops"
    }
    append route ", $length in all,"
  }
  lappend lengths $length
  check "chain $chain" [expr {$ending eq "scan_out\[$chain\]" && $tiles eq $expected && [llength $after] == 0 && !($plan && [llength $before])}] \
    "scan_in\[$chain\] through $route to $ending"
}
if {$added_flops > 0} {
  set longest_chain [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
  lset lengths $longest_chain [expr {[lindex $lengths $longest_chain] + $added_flops}]
  puts "      ECO scan flops: $added_flops, counted on chain $longest_chain ([lindex $lengths $longest_chain] in all)"
}

# Count, balance and cover
set scan_in_count 0
set scan_out_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    incr scan_in_count
  } elseif {[string match {scan_out\[*} [$bterm getName]]} {
    incr scan_out_count
  }
}
check "chain count" [expr {$scan_in_count == $chain_count && $scan_out_count == $chain_count && $chain_count <= 32}] \
  "$scan_in_count scan inputs and $scan_out_count scan outputs, $chain_count expected, at most 32"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
check "balance" [expr {$spread <= $balance_limit}] \
  [format "%d to %d flops, %.2f%% apart" $shortest $longest [expr {100 * $spread}]]
if {$plan} {
  set cut_flops 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[dict exists $segment_lengths $chain]} {
      incr cut_flops [dict get $segment_lengths $chain]
    }
  }
  check "scan flops in the cut" [expr {$cut_flops == $scan_flops && [dict size $segment_lengths] == $chain_count}] \
    "$cut_flops of $scan_flops scan flops in [dict size $segment_lengths] segments"
} else {
  check "scan flops on a chain" [expr {[dict size $visited] == $scan_flops && $repeated == 0}] \
    "[dict size $visited] of $scan_flops scan flops, $repeated met twice"
}

if {$failures} {
  puts "check_chains: $failures checks failed on $odb_file"
  exit 1
}
puts "check_chains: all checks passed on $odb_file"
