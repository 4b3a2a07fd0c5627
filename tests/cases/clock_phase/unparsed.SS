SS database build/flow/final.odb
SS parasitics from build/flow/final.spef, propagated clocks
SS reg_clk to core_clk setup: worst slack 540.2 ps, 540.2 ps on the clocks' own uncertainty, 83 endpoints, from u_regs.phase_q$_SDFF_PN0_/QN to u_regs.pending_q[0]$_SDFF_PN0_/D
SS reg_clk to core_clk hold: worst slack INF ps, 61.4 ps on the clocks' own uncertainty, 83 endpoints, from u_regs.phase_q$_SDFF_PN0_/QN to u_regs.phase_core_q$_DFF_P_/D
SS core_clk to reg_clk setup: worst slack 575.0 ps, 575.0 ps on the clocks' own uncertainty, 11 endpoints, from u_regs.status_clear_q$_SDFF_PN1_/QN to u_regs.status_q[0]$_SDFF_PP0_/D
SS core_clk to reg_clk hold: worst slack 70.3 ps, 70.3 ps on the clocks' own uncertainty, 11 endpoints, from u_regs.pending_q[0]$_SDFF_PN0_/QN to u_regs.status_q[0]$_SDFF_PP0_/D
