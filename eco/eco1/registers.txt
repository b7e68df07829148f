# Registers whose next-state cones are copied from the resynthesized netlist
u_lane*.u_substitution.u_rho_divider.overflow     the saturation test moves six bits up
u_lane*.u_substitution.u_rho_divider.remainder[*] the load takes the numerator shifted by the exponent
u_lane*.u_substitution.u_rho_divider.dividend[*]  the load takes the numerator shifted by the exponent
u_lane*.u_substitution.u_rho_divider.bits[*]      unchanged, copied so that the old iteration steps lose their last loads and are swept
u_lane*.u_soft_symbol.u_demapper.out_llr[*]       the rounding takes six lower product bits at exponent 1
