# ese_top for timing repair once the tree is built

set ::ese_scan_enable_free 1
source constraints/ese_top/func.sdc

# scan_en is static in every mode, since the tester changes it only with clk
# stopped, and sign-off holds it by case analysis. The flow leaves it free so
# that repair sees the D and the SI paths together, and only its own paths
# to the SE pins and clock gates are left out here.
set_false_path -from [get_ports scan_en]

# scan_in reaches only SI pins, which act in shift alone, where the budget
# is 2 ns of a 5 ns pulse period. The functional view would hold those paths
# to 450 ps of the core clock, so setup repair leaves them; hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]
