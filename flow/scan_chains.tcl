source flow/setup.tcl
source flow/reports.tcl
source flow/scan.tcl
load_stage global_place
file mkdir $build_dir/reports

# SCAN CHAINS
stitch_scan_chains $build_dir/reports/scan_chains.txt
global_connect

# INCREMENTAL PLACEMENT
# The lockups start on their source flops, and the placer settles them and the flops
# along the new scan wires.
global_placement -incremental -timing_driven -density $place_density
save_stage scan_chains

estimate_parasitics -placement
report_clock_slack $build_dir/reports/scan_chains_slack.txt
