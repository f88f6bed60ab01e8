source constraints/speed_grade.sdc

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The divided clocks leave the root through their own clock gates, opened every second and
# every fourth core cycle, so each is a core pulse repeated at the divided period.
create_generated_clock -name flit_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_flit_gate.u_icg/GCLK]
create_generated_clock -name sb_clk -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins u_clock_reset.u_sb_gate.u_icg/GCLK]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup $flit_setup_uncertainty [get_clocks flit_clk]
set_clock_uncertainty -hold 10 [get_clocks flit_clk]
set_clock_uncertainty -setup $sb_setup_uncertainty [get_clocks sb_clk]
set_clock_uncertainty -hold 10 [get_clocks sb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# TEST CONTROLS
# The layout flow sets flow_scan_free and leaves both inputs free, so that shift paths get hold repair.
if {![info exists ::flow_scan_free]} {
    # Functional mode: the root gates divide, with their test enables off.
    set_case_analysis 0 [get_ports scan_mode]
    # Functional mode: every flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# RING INTERFACE
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_inputs [get_ports -filter "direction == input" ring_*]
set ring_outputs [get_ports -filter "direction == output" ring_*]
set_input_delay {*}$core_outside -max $ring_budget $ring_inputs
set_input_delay {*}$core_outside -min 0 $ring_inputs
set_output_delay {*}$core_outside -max $ring_budget $ring_outputs
set_output_delay {*}$core_outside -min 0 $ring_outputs

# FLIT INTERFACE
set flit_outside [at_mean_arrival flit_clk]
set flit_inputs [get_ports -filter "direction == input" flit_*]
set flit_outputs [get_ports -filter "direction == output" flit_*]
set_input_delay {*}$flit_outside -max $flit_input_budget $flit_inputs
set_input_delay {*}$flit_outside -min 0 $flit_inputs
set_output_delay {*}$flit_outside -max $flit_output_budget $flit_outputs
set_output_delay {*}$flit_outside -min 0 $flit_outputs

# SIDEBAND INTERFACE
set sb_outside [at_mean_arrival sb_clk]
set sb_inputs [get_ports -filter "direction == input" sb_*]
set sb_outputs [get_ports -filter "direction == output" sb_*]
set_input_delay {*}$sb_outside -max $sb_budget $sb_inputs
set_input_delay {*}$sb_outside -min 0 $sb_inputs
set_output_delay {*}$sb_outside -max $sb_budget $sb_outputs
set_output_delay {*}$sb_outside -min 0 $sb_outputs

# APB INTERFACE
set apb_outside [at_mean_arrival apb_clk]
# Scan chain 7 holds the APB registers, so its scan ports are budgeted here.
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESET, ALIGNMENT AND TEST PORTS
# div_align and core_rst_n are budgeted like ring inputs. The test ports get the same
# budget, so their paths stay timed where the flow leaves them free.
set core_inputs [get_ports {core_rst_n div_align scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $ring_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $ring_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

source constraints/apb_crossings.sdc

# LAYOUT FLOW ONLY
if {[info exists ::flow_scan_free]} {
    # The flow leaves scan_en free for the hold repair of the shift paths. Both signed-off
    # modes hold it constant by case analysis, so no mode has a setup path from it, and its
    # fanout into the APB registers would otherwise be held to the crossing bound of one
    # core period from an input budgeted against core_clk.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_clk]
}
