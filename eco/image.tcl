# Picture of the 1.1 top with the ECO's cells marked, and a close view of the west spine

read_db build/ese_top_eco1/6_final.odb

set whole build/ese_top_eco1/reports/eco1.png
set close build/ese_top_eco1/reports/eco1_west.png
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name eco1_* -highlight 0
  select -type Inst -name u_regs.limit_q* -highlight 0
  gui::fit
}
append view "\nsave_image -resolution 0.3 $whole"
append view "\nsave_image -resolution 0.05 -area {0 100 120 160} $close"
gui::show $view false
