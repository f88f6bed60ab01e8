source flow/config.tcl
set out_dir $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $out_dir

set_thread_count $threads
read_liberty -dont_use $dont_use {*}$slow_libs

# Staging FIFOs and the hazard table are register arrays of a few thousand bits.
set_memory_limit 32768
read_rtl -top $design {*}$rtl_files
# Units keep their borders only as name prefixes, for counting cells by unit. The clock and
# reset unit is flattened, so that the constraints name its gates alike here and in layout.
set_keep_hierarchy -all -across -as_named {u_clock_reset.u_core_gate.u_icg}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Scan enables stay free for the layout flow, as in its own SDC.
set flow_scan_free 1
read_sdc -read_dir /opt/signoff $sdc_file

# Root clock gates stay as written, the always-enabled core gate too.
set_dont_touch [get_cells u_clock_reset.u_*_gate.u_icg]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$design.v
