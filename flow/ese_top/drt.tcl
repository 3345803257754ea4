# ese_top detailed route on M2 to M7

source flow/ese_top/settings.tcl
read_db $top_build/5_1_grt.odb

set report_dir $top_build/reports
file mkdir $report_dir

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route \
  -output_drc $report_dir/drt_violations.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# The ASAP7 technology LEF states no antenna rules, so the check has
# nothing to find and no diode cell exists for repair.
check_antennas -report_file $report_dir/drt_antennas.rpt

if {![design_is_routed]} {
  error "detailed route left unrouted nets"
}

write_db $top_build/5_2_route.odb
