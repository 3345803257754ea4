# The patched RTL in Yosys's generic cells, for the planner's signal names
yosys read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
yosys read_liberty -lib $::env(ECO1_TILE_LIB)
yosys read_slang {*}$::env(ECO1_RTL) --top ese_top
yosys synth -flatten -top ese_top -run :fine
yosys opt_clean
yosys techmap
yosys opt_clean
yosys write_json $::env(ECO1_GENERIC)
