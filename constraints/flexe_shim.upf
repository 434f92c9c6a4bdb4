upf_version 2.1

# SUPPLY PORTS AND NETS
# VDD and VSS come from their own bumps over the whole die, VDD_SW from bumps over PHYs 2 and 3 only.
# The board regulator switches VDD_SW, so the chip holds no power switch.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
# PD_TOP holds the top logic, the calendar memories, the clamps and PHYs 0 and 1. PD_SW holds PHYs 2 and 3,
# whose hardened partition has one VDD and one VSS pin.
create_power_domain PD_TOP -include_scope -supply {primary SS_AON}
create_power_domain PD_SW -elements {u_phy2 u_phy3} -supply {primary SS_SW}

connect_supply_net VDD -ports {u_phy0/VDD u_phy1/VDD}
connect_supply_net VDD_SW -ports {u_phy2/VDD u_phy3/VDD}
connect_supply_net VSS -ports {u_phy0/VSS u_phy1/VSS u_phy2/VSS u_phy3/VSS}

# POWER STATES
# The nominal supply is 0.7 V; timing is signed off at the slow corner, 0.63 V.
add_power_state SS_AON \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state SS_SW \
  -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

# 400G runs both domains and 200G has PD_SW off. PD_SW is never on while PD_TOP is off.
add_power_state PD_TOP -state RUN {-logic_expr {SS_AON == ON}}
add_power_state PD_SW \
  -state RUN {-logic_expr {SS_SW == ON && SS_AON == ON}} \
  -state OFF {-logic_expr {SS_SW == OFF}}

# ISOLATION
# The clamps are built in the RTL and nothing is to be inserted. Every used output of u_phy2 and u_phy3
# passes an AND gate of an iso_cell instance in u_clamp2 or u_clamp3, always-on top logic that holds it at
# 0 while the clamp's pass signal is low, and forced open by test_mode during scan shift. The clamps of
# phy2_tx_* and phy3_tx_* stand in the south strip and pass on pass_pcs, the inverse of
# u_reset_ctrl/pcs_enable_q; the others stand in the top band above their partition and pass on pass, the
# inverse of u_reset_ctrl/band_enable_q. oh_rx_c is left open at the parent, so it needs no clamp.
set_isolation iso_phy2_pcs -domain PD_SW -elements {u_phy2/phy_tx_valid u_phy2/phy_tx_data} \
  -applies_to outputs -clamp_value 0 -location parent -isolation_supply SS_AON \
  -isolation_signal u_clamp2/pass_pcs -isolation_sense low \
  -instance {
    {u_clamp2/u_phy_tx_valid u_phy2/phy_tx_valid}
    {u_clamp2/u_phy_tx_data u_phy2/phy_tx_data}
  }

set_isolation iso_phy2 -domain PD_SW -elements {u_phy2} \
  -exclude_elements {u_phy2/oh_rx_c u_phy2/phy_tx_valid u_phy2/phy_tx_data} \
  -applies_to outputs -clamp_value 0 -location parent -isolation_supply SS_AON \
  -isolation_signal u_clamp2/pass -isolation_sense low \
  -instance {
    {u_clamp2/u_xb_rx_valid u_phy2/xb_rx_valid}
    {u_clamp2/u_xb_rx_client u_phy2/xb_rx_client}
    {u_clamp2/u_xb_rx_data u_phy2/xb_rx_data}
    {u_clamp2/u_xb_tx_req u_phy2/xb_tx_req}
    {u_clamp2/u_xb_tx_req_client u_phy2/xb_tx_req_client}
    {u_clamp2/u_grp_rx_avail u_phy2/grp_rx_avail}
    {u_clamp2/u_grp_rx_mark u_phy2/grp_rx_mark}
    {u_clamp2/u_grp_rx_c u_phy2/grp_rx_c}
    {u_clamp2/u_grp_rx_fault u_phy2/grp_rx_fault}
    {u_clamp2/u_oh_rx_cr u_phy2/oh_rx_cr}
    {u_clamp2/u_oh_rx_ca u_phy2/oh_rx_ca}
    {u_clamp2/u_oh_rx_lock u_phy2/oh_rx_lock}
    {u_clamp2/u_cfg_rdata u_phy2/cfg_rdata}
    {u_clamp2/u_cfg_ack u_phy2/cfg_ack}
    {u_clamp2/u_scan_out u_phy2/scan_out}
  }

set_isolation iso_phy3_pcs -domain PD_SW -elements {u_phy3/phy_tx_valid u_phy3/phy_tx_data} \
  -applies_to outputs -clamp_value 0 -location parent -isolation_supply SS_AON \
  -isolation_signal u_clamp3/pass_pcs -isolation_sense low \
  -instance {
    {u_clamp3/u_phy_tx_valid u_phy3/phy_tx_valid}
    {u_clamp3/u_phy_tx_data u_phy3/phy_tx_data}
  }

set_isolation iso_phy3 -domain PD_SW -elements {u_phy3} \
  -exclude_elements {u_phy3/oh_rx_c u_phy3/phy_tx_valid u_phy3/phy_tx_data} \
  -applies_to outputs -clamp_value 0 -location parent -isolation_supply SS_AON \
  -isolation_signal u_clamp3/pass -isolation_sense low \
  -instance {
    {u_clamp3/u_xb_rx_valid u_phy3/xb_rx_valid}
    {u_clamp3/u_xb_rx_client u_phy3/xb_rx_client}
    {u_clamp3/u_xb_rx_data u_phy3/xb_rx_data}
    {u_clamp3/u_xb_tx_req u_phy3/xb_tx_req}
    {u_clamp3/u_xb_tx_req_client u_phy3/xb_tx_req_client}
    {u_clamp3/u_grp_rx_avail u_phy3/grp_rx_avail}
    {u_clamp3/u_grp_rx_mark u_phy3/grp_rx_mark}
    {u_clamp3/u_grp_rx_c u_phy3/grp_rx_c}
    {u_clamp3/u_grp_rx_fault u_phy3/grp_rx_fault}
    {u_clamp3/u_oh_rx_cr u_phy3/oh_rx_cr}
    {u_clamp3/u_oh_rx_ca u_phy3/oh_rx_ca}
    {u_clamp3/u_oh_rx_lock u_phy3/oh_rx_lock}
    {u_clamp3/u_cfg_rdata u_phy3/cfg_rdata}
    {u_clamp3/u_cfg_ack u_phy3/cfg_ack}
    {u_clamp3/u_scan_out u_phy3/scan_out}
  }

# Inputs of PD_SW are driven from PD_TOP, which is on whenever PD_SW is, so they need no clamp.
set_isolation iso_phy_inputs -domain PD_SW -applies_to inputs -no_isolation

# LEVEL SHIFTERS
# Both domains run at the same voltage.
set_level_shifter no_shift -domain PD_SW -applies_to both -no_shift
