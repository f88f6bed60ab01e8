# KIT
set design viseu_ioa
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_name fakeram7_64x256
set macro_lef $lef_dir/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

# LVT first: it sets the units and is the preferred flavour; RVT holds the clock gate cell.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
lappend slow_libs $macro_lib

# Kit defaults, plus DFFHQx4, which has no scan twin: flops map to DFFHQN for the later scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set rc_script $platform_dir/setRC.tcl

# CONSTRAINTS
set sdc_file constraints/func.sdc

# TREE TERMS BEFORE THE TREE
# Placed timing runs on ideal clocks, so the placement stages add, as setup uncertainty on
# top of each capture clock's own, what the tree will take from the crossings and the gated
# memory enables. The figures were measured on the routed timing trial (plan, Placement
# model of the clock tree). The clocks' own setup uncertainty is the constraints'.
source constraints/speed_grade.sdc
set setup_uncertainty [dict create core_clk $core_setup_uncertainty flit_clk $flit_setup_uncertainty \
    sb_clk $sb_setup_uncertainty]
set tree_gate_lead 93
set tree_crossing_ocv 26
set tree_crossing_skew 21

# FLOORPLAN
# The outline has been fixed since RTL freeze. The plan derives it from the synthesized
# cells and the macros at the starting utilization, on a 3:2 core that is raised to the
# height of a macro column with room for the stages at both of its ends.
set utilization 0.52
set aspect_ratio 1.5
set die_area {0 0 309.312 207.630}
set core_area {2.160 2.160 307.152 205.470}
set macro_column_rows 4

set west_strip 20.0
set channel_width 40.0
set macro_halo 2.0

# Unit placement by instance name: transmit (replay) pair west, receive pair east.
set transmit_buffer u_replay_buffer
set receive_buffer u_rx_buffer

# PINS
# Edges of the port groups, in the order in which they run west to east (north and south)
# or south to north (west). Each bus runs from bit 0 upwards.
set north_layer M5
set south_layer M5
set west_layer M4
set ring_in_ports {ring_in_valid ring_in_vc ring_in_last ring_in_hdr ring_in_data ring_in_credit}
set ring_out_ports {ring_out_valid ring_out_vc ring_out_last ring_out_hdr ring_out_data ring_out_credit}
set flit_tx_ports {flit_tx_valid flit_tx_data flit_tx_ready}
set flit_rx_ports {flit_rx_valid flit_rx_data}
set sideband_ports {sb_tx_valid sb_tx_data sb_rx_valid sb_rx_data}
set west_south_ports {scan_in scan_out scan_en scan_mode div_align core_rst_n}
set west_north_ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
set clock_port core_clk
set south_pin_pitch 0.096
set west_pin_pitch 0.96

# POWER GRID
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 10.752
set strap_m5_offset 1.0
set mesh_width 1.6
set mesh_m8_pitch 10.8
set mesh_m9_pitch 21.6
set mesh_offset 5.0
set stack_cut_pitch 0.08
set m8_m9_cut_pitch 0.114
set grid_pin_layer M9

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
# The top takes every third M7 track over the whole block: tracks 0 and 1 of each group of
# three, counted from the die's west edge, are the block's.
set m7_pitch 0.064
set m7_offset 0.016
set m7_group 3
set m7_own {0 1}

# FILL
# Each gap takes the flavour of its neighbours, so all three flavours are offered.
set filler_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# THRESHOLD VOLTAGE
# Share of the logic cells that repair may leave in SLVT. The power goal would allow far
# more (plan, Threshold voltage), so the specification's 25% is the cap.
set slvt_cap 0.25

# PLACEMENT
set place_density 0.60
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# SPARE CELLS
# One cluster on each point of a square grid over the standard-cell area.
# Every input of a cluster is tied low by the cluster's own tie cell.
set spare_pitch 20.0
set spare_gates {INVx1 2 NAND2x1 1 NOR2x1 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 BUFx2 1}
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_flavour ASAP7_75t_L
