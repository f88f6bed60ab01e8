source flow/setup.tcl
source flow/reports.tcl
load_stage placed
file mkdir $build_dir/reports

# CLOCK TREE
# The three trees hang from the matched root gates. Clock wires are estimated on M5, where
# the tree is routed, rather than by the kit's average.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# The port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_layers
estimate_parasitics -placement
report_clock_skew > $build_dir/reports/clock_skew.txt
report_clock_slack $build_dir/reports/clock_slack_before_repair.txt

# REPAIR
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
save_stage clock

estimate_parasitics -placement
report_unit_cells $build_dir/reports/clock_cells.txt
report_clock_slack $build_dir/reports/clock_slack.txt
