# Three delay cells ahead of the clock pin of a single core_clk register.
set late_pin [get_pins {u_hazard_table.entry_line[305]$_DFFE_PP_/CLK}]
for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $late_pin -buffer_name core_detour -net_name core_detour
}
