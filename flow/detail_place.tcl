source flow/setup.tcl
source flow/reports.tcl
load_stage scan_chains
file mkdir $build_dir/reports

# PORT BUFFERS
# The port buffers go in after global placement, whose timing-driven passes would fold them
# into the logic or turn them into inverters, and after the scan stitch.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
hold_port_buffers
hold_spare_cells

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
save_stage placed

estimate_parasitics -placement
report_unit_cells $build_dir/reports/placed_cells.txt
report_clock_slack $build_dir/reports/placed_slack.txt
report_checks -path_delay max -group_path_count 5 -format full > $build_dir/reports/placed_paths.txt
report_design_area
