# OWN FOUR-STATE SIMULATIONS (ICARUS)
# reset-x checks that no control output of the top or the partition is unknown after the resets.
# domain-off replays a 200G run on the top's gate netlist with PHYs 2 and 3 unknown. The -bad targets
# must see their check fail on a broken copy and pass only then. PHY_MODEL=rtl replaces the partition's
# gate netlist in u_phy0 and u_phy1 by its RTL, and VDD_SW_OFF_AT_START=1 keeps VDD_SW off from power-up.
SHIM_DB ?= build/flow/flexe_shim/final.odb
PHY_DB ?= build/flow/flexe_phy/final.odb
PHY_MODEL ?= gate
VDD_SW_OFF_AT_START ?= 0
XSIM_OUT ?= build/xsim

.PHONY: reset-x reset-x-bad domain-off domain-off-bad

reset-x:
	tests/xsim/run_reset_x.sh $(XSIM_OUT)/reset-x

reset-x-bad:
	tests/xsim/run_reset_x.sh $(XSIM_OUT)/reset-x-bad bad

domain-off:
	SHIM_DB=$(SHIM_DB) PHY_DB=$(PHY_DB) PHY_MODEL=$(PHY_MODEL) VDD_SW_OFF_AT_START=$(VDD_SW_OFF_AT_START) \
		tests/xsim/run_domain_off.sh $(XSIM_OUT)/domain-off

domain-off-bad:
	SHIM_DB=$(SHIM_DB) PHY_DB=$(PHY_DB) PHY_MODEL=$(PHY_MODEL) VDD_SW_OFF_AT_START=$(VDD_SW_OFF_AT_START) \
		tests/xsim/run_domain_off.sh $(XSIM_OUT)/domain-off-bad bad
