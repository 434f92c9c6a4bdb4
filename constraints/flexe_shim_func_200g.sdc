source constraints/flexe_shim_func.sdc

# 200G CONFIGURATION
# VDD_SW is off, so the isolation enable registers hold 1 (their QN holds 0) and every clamp output of
# PHYs 2 and 3 is 0.
set_case_analysis 0 [get_pins {u_reset_ctrl/iso_enable_reg/QN u_reset_ctrl/pcs_enable_q*_reg/QN \
  u_reset_ctrl/band_enable_q*_reg/QN}]
# PHYs 2 and 3 are unpowered, so no path into, through or out of them has a meaning to time.
set_disable_timing [get_cells {u_phy2 u_phy3}]
