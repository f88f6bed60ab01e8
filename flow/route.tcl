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
# Hold is repaired with 20 ps in hand at global route, because detailed routing took about
# 10 ps of it back at FF on the first layouts.
hold_port_buffers
hold_spare_cells 1
# Slew is repaired on the global routes with 20% in hand, because the routed wires of a
# few long nets came out over the library's 320 ps limit at SS.
repair_design -slew_margin 20 -cap_margin 10
cap_slvt
# Setup repair neither rebuilds logic cones nor removes buffers here: both passes ignore
# the hold on the port buffers, and the slack does not need them.
repair_timing -setup -skip_remap -skip_buffer_removal
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_route -verbose
estimate_parasitics -global_routing
report_corner_slack $build_dir/reports/global_route_repaired_slack.txt

# FILL
# Fillers and decaps go in ahead of the detailed route, so that the router sees their metal.
filler_placement $filler_masters
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_wiring
save_stage route
