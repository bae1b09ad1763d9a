s/reset_n_q <= rst_n;/reset_n_q <= reset_n_q;/
