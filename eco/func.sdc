# PORT VALID REGISTER
# The port register takes the next state of link_up only at flit edges that are also
# sideband edges, where the sideband edge select passes it; at the flit edges between, it
# takes link_up itself. The sideband inputs reach the port register, and every other flit
# register and output, only through that next state. A path from them into the port
# register is therefore caught at the second flit edge after its launch, which is the next
# sideband edge, and its hold check stays at the launch edge. The select is the sideband
# gate's own enable, as the integration notes derive (Port valid register). Paths from the
# sideband registers through the same next state are left to the single flit period, which
# they meet. make eco1-multicycle proves that the inputs have no other path and times each one.
set_multicycle_path -setup -end 2 -from [get_ports {sb_rx_data[*] sb_rx_valid}] \
    -to [get_pins {u_flit_packer.tx_valid$_DFF_P_/D}]
# Hold of the same paths, back at the launch edge.
set_multicycle_path -hold -end 1 -from [get_ports {sb_rx_data[*] sb_rx_valid}] \
    -to [get_pins {u_flit_packer.tx_valid$_DFF_P_/D}]

# SIDEBAND INTO FLIT REGISTERS
# Through the next state of link_up, sideband inputs now reach a flit register, which
# catches them at a sideband edge. Paths from sb_clk into flit registers get the sideband
# setup budget, 3% of its period, so that the block times them as the top does through
# the Liberty views, whose sideband ports carry the sideband clock.
set_clock_uncertainty -setup 150 -from [get_clocks sb_clk] -to [get_clocks flit_clk]
