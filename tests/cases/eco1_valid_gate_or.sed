s/^\( *\)AND2x2_ASAP7_75t_R \\u_flit_packer\.eco1_valid\._05_ /\1OR2x2_ASAP7_75t_R \\u_flit_packer.eco1_valid._05_ /
