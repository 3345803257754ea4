# ese_top global route, with repair on its parasitics

source flow/ese_top/settings.tcl
read_db $top_build/4_cts.odb

set corners {slow fast}
source flow/common/asap7.tcl
source flow/ese_top/views.tcl
set ::clock_tree_built 1
read_sdc constraints/ese_top/repair.sdc

set report_dir $top_build/reports
file mkdir $report_dir

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.10
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# The port budgets count from the registers' mean clock arrival, which the
# SDC takes when it is read. Read before any parasitics, it put that mean
# about 220 ps early at the fast corner, so it is read again on the routes.
read_sdc constraints/ese_top/repair.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on routed parasitics
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

write_db $top_build/5_1_grt.odb
