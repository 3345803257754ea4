# ECO 1 parasitics of the routed patch, in a session of its own

source flow/ese_top/settings.tcl
set eco_build build/ese_top_eco1
read_db $eco_build/e1_2_route.odb

# Extraction drops the router's patches, so the repair reads this SPEF in a
# fresh session and never routes an extracted database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $eco_build/e1_2_route.spef
