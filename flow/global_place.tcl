source flow/setup.tcl
source flow/reports.tcl
load_stage floorplan
file mkdir $build_dir/reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
save_stage global_place

estimate_parasitics -placement
report_unit_cells $build_dir/reports/global_place_cells.txt
report_clock_slack $build_dir/reports/global_place_slack.txt
