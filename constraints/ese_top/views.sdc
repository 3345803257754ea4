# ese_top timing views from the routed top: functional clocks through the built trees

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# No driving cell, load, derate or uncertainty here. write_timing_model
# would count a driving cell on a clock into every arc, and the chip adds
# its own margins.
