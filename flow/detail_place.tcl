source flow/setup.tcl
source flow/reports.tcl
load_stage scan_chains
file mkdir $build_dir/reports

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
