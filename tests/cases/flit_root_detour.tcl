# Four delay cells between the flit gate and its tree, which delays every flit_clk sink.
set flit_root [[[ord::get_db_block] findInst u_clock_reset.u_flit_gate.u_icg] findITerm GCLK]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [[$flit_root getNet] getName] \
        -buffer_name flit_detour -net_name flit_detour
}
