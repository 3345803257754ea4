# ECO 1 fill: the free sites that the patch and its repair left

source flow/ese_top/settings.tcl
set eco_build build/ese_top_eco1
read_db $eco_build/e1_3_repair.odb

set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
puts "eco1: [expr {[llength [$block getInsts]] - $before}] fillers added"

write_db $eco_build/5_3_fill.odb
