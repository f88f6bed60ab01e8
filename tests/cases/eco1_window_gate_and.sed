s/^\( *\)OR2x2_ASAP7_75t_L \\u_rx_unpacker\.eco1_window\._412_ /\1AND2x2_ASAP7_75t_L \\u_rx_unpacker.eco1_window._412_ /
