# CLOCKS
# In shift the root gates are held open by scan_mode, so every register runs on core_clk
# or apb_clk straight from the tester.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# TEST CONTROLS
# Shift mode: scan_mode holds the root clock gates open and bypasses the division.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# Chain 7 holds the APB domain's registers, so its scan ports follow apb_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_inputs [concat [get_ports -filter "direction == input" {ring_* flit_* sb_*}] \
    [get_ports {core_rst_n div_align scan_en scan_mode}] $core_scan_in]
set core_outputs [concat [get_ports -filter "direction == output" {ring_* flit_* sb_*}] $core_scan_out]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

source constraints/apb_crossings.sdc
