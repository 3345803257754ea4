# ese_top hand-off SDC of one mode (ESE_MODE), resolved on the final database

source flow/ese_top/settings.tcl
read_db $top_build/6_final.odb

set corners {slow fast}
source flow/common/asap7.tcl
source flow/ese_top/views.tcl
foreach corner $corners {
  read_spef -corner $corner $top_build/6_final.spef
}

# The mode's SDC sources the project's common files and the sign-off
# command's arrival helper. Written back by the timer, it stands alone, with
# the port budgets tied to the register clock pin at the mean arrival.
set mode $::env(ESE_MODE)
set ::clock_tree_built 1
read_sdc constraints/ese_top/$mode.sdc
file mkdir $top_build/handoff
write_sdc -no_timestamp -digits 3 $top_build/handoff/ese_top_$mode.sdc
