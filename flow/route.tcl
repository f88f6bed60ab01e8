source flow/setup.tcl
source flow/reports.tcl
source flow/corners.tcl
load_corner_stage clock
file mkdir $build_dir/reports

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $build_dir/reports/global_route_slack.txt

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -verbose
estimate_parasitics -global_routing
report_corner_slack $build_dir/reports/global_route_repaired_slack.txt

# FILL
# Fillers and decaps go in ahead of the detailed route, so that the router sees their metal.
# Each gap takes the flavour of its neighbours, so all three flavours are offered.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_wiring
save_stage route
