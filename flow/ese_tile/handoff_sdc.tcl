# ese_tile hand-off SDC of one mode (ESE_MODE), resolved on the final database

source flow/ese_tile/settings.tcl
read_db $tile_build/6_final.odb

set corners {slow fast}
source flow/common/asap7.tcl
foreach corner $corners {
  read_spef -corner $corner $tile_build/6_final.spef
}

# The mode's SDC sources the project's shared files and the sign-off
# command's arrival helper. Written back by the timer, it stands alone.
set mode $::env(ESE_MODE)
set ::clock_tree_built 1
read_sdc constraints/ese_tile/$mode.sdc
file mkdir $tile_build/views
write_sdc -no_timestamp -digits 3 $tile_build/views/ese_tile_$mode.sdc
