n_d
eco_hold_0_net
