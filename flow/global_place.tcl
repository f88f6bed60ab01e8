source flow/setup.tcl
source flow/reports.tcl
load_stage floorplan
file mkdir $build_dir/reports

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
save_stage global_place

estimate_parasitics -placement
report_unit_cells $build_dir/reports/global_place_cells.txt
report_clock_slack $build_dir/reports/global_place_slack.txt
