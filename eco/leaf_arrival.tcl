# Clock arrival at every sink of one clock leaf, at SS and FF in one mode (ESE_MODE), for the ECO's run record

source flow/ese_top/settings.tcl
read_db $::env(ESE_LEAF_ODB)

set corners {slow fast}
source flow/common/asap7.tcl
source flow/ese_top/views.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ESE_LEAF_SPEF)
}

set ::clock_tree_built 1
set mode $::env(ESE_MODE)
read_sdc constraints/ese_top/$mode.sdc

proc rise_arrival {pin corner} {
  set latest -1
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

# The arrivals are read off the timer's paths, which a report brings up to date
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set leaf [$block findNet $::env(ESE_LEAF_NET)]
if {$leaf eq "NULL"} {
  error "no net $::env(ESE_LEAF_NET)"
}
set sinks 0
foreach iterm [$leaf getITerms] {
  if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$iterm getName /]
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "the timer has no pin $name"
  }
  foreach corner $corners {
    set arrival [rise_arrival $pin $corner]
    if {$arrival < 0} {
      error "no clock arrival at $name in $mode at $corner"
    }
    puts [format "arrival %s %s %s %.2f" $mode $corner $name $arrival]
  }
  incr sinks
}
if {$sinks == 0} {
  error "$::env(ESE_LEAF_NET) has no sinks"
}
