# ese_top hand-off views of one corner (ESE_CORNER): Liberty and SPEF, and with the slow corner the LEF and netlist

source flow/ese_top/settings.tcl
read_db $top_build/6_final.odb

set corner $::env(ESE_CORNER)
set corners $corner
source flow/common/asap7.tcl
source flow/ese_top/views.tcl

set view_dir $top_build/handoff
file mkdir $view_dir

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $view_dir/ese_top_$corner.spef
read_spef $view_dir/ese_top_$corner.spef

read_sdc constraints/ese_top/views.sdc
write_timing_model -library_name ese_top_$corner -cell_name ese_top $view_dir/ese_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ese_top.lef
  write_verilog $view_dir/ese_top.v
}
