source flow/setup.tcl
read_libraries
read_db $build_dir/$::env(NETLIST_STAGE).odb

# Tap cells have no function and no timing model, so they stay out of the netlist.
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_FILE)
