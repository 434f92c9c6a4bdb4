# OWN TARGET CHECKS
# The targets that sign-off does not measure, on each level's final database: threshold mix, the
# partition's utilization and the top's floorplan. The layout facts are dumped afresh on every run, and a
# database that is not there fails the check.
.PHONY: check-targets check-targets-bad ir-maps

TARGETS_DIR ?= build/targets
PHY_TARGETS_ODB ?= $(BUILD)/flexe_phy/final.odb
SHIM_TARGETS_ODB ?= $(BUILD)/flexe_shim/final.odb
PHY_TARGETS_JSON ?= $(TARGETS_DIR)/flexe_phy.json
SHIM_TARGETS_JSON ?= $(TARGETS_DIR)/flexe_shim.json

# $(call layout_facts,ODB,JSON)
define layout_facts
@mkdir -p $(dir $(2))
@rm -f $(2)
@test -f $(1) || { echo "FAIL layout facts readable: no database $(1)"; exit 1; }
ODB=$(1) JSON=$(2) $(OPENROAD) flow/targets.tcl > $(2:.json=.log) 2>&1 || { tail -5 $(2:.json=.log); exit 1; }
endef

$(PHY_TARGETS_JSON): FORCE
	$(call layout_facts,$(PHY_TARGETS_ODB),$@)

$(SHIM_TARGETS_JSON): FORCE
	$(call layout_facts,$(SHIM_TARGETS_ODB),$@)

check-targets: $(PHY_TARGETS_JSON) $(SHIM_TARGETS_JSON)
	@status=0; for layout in $^; do $(PYTHON) flow/check_targets.py $$layout || status=1; done; exit $$status

# Each check must fail on a copy of the layout facts that spoils its own figure.
check-targets-bad: $(PHY_TARGETS_JSON) $(SHIM_TARGETS_JSON)
	$(PYTHON) flow/bad_targets.py $(PHY_TARGETS_JSON) $(SHIM_TARGETS_JSON) $(TARGETS_DIR)/bad

# IR MAPS
# Drawn from the node voltages of the sign-off ir check. Sign-off takes power and drop at the typical
# corner, so the supply is TT's 0.70 V. The font comes from KLayout's Python module.
IR_PHY_DIR ?= build/signoff/flexe_phy/ir
IR_SHIM_DIR ?= build/signoff/flexe_shim/ir
IR_SUPPLY_V ?= 0.70
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

IR_MAPS_DIR ?= doc/images

ir-maps: $(PHY_TARGETS_JSON) $(SHIM_TARGETS_JSON)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_PHY_DIR)/VDD.voltage.csv $(PHY_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_phy_VDD.png --supply $(IR_SUPPLY_V)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_SHIM_DIR)/VDD.voltage.csv $(SHIM_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_shim_VDD.png --supply $(IR_SUPPLY_V)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_SHIM_DIR)/VDD_SW.voltage.csv $(SHIM_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_shim_VDD_SW.png --supply $(IR_SUPPLY_V)
