# OWN TARGET CHECKS
# The targets that sign-off does not measure, on each level's final database: threshold mix, the
# partition's utilization and the top's floorplan. The layout facts are dumped afresh on every run, and a
# database that is not there fails the check.
.PHONY: check-targets check-targets-bad ir-maps ir-top ir-top-bad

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
# Drawn from node voltages: the partition's from its sign-off ir check, the top's from make ir-top, the
# project's analysis that stands in for sign-off's at the top (sign-off joins each partition's supply pins
# at its centre; see signoff/pending). Both take power and drop at the typical corner, so the supply is
# TT's 0.70 V. The font comes from KLayout's Python module.
IR_PHY_DIR ?= build/signoff/flexe_phy/ir
IR_SHIM_DIR ?= $(IR_TOP_DIR)
IR_SUPPLY_V ?= 0.70
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

IR_MAPS_DIR ?= doc/images

ir-maps: $(PHY_TARGETS_JSON) $(SHIM_TARGETS_JSON)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_PHY_DIR)/VDD.voltage.csv $(PHY_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_phy_VDD.png --supply $(IR_SUPPLY_V)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_PHY_DIR)/VSS.voltage.csv $(PHY_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_phy_VSS.png --supply 0 --rail $(IR_SUPPLY_V)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_SHIM_DIR)/VDD.voltage.csv $(SHIM_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_shim_VDD.png --supply $(IR_SUPPLY_V)
	$(KLAYOUT_PYTHON) flow/ir_map.py $(IR_SHIM_DIR)/VDD_SW.voltage.csv $(SHIM_TARGETS_JSON) \
		$(IR_MAPS_DIR)/ir_flexe_shim_VDD_SW.png --supply $(IR_SUPPLY_V)

# TOP DROP WITH THE PARTITIONS' CURRENT ALONG THEIR STRAPS
# Sign-off's analysis joins a hardened block's supply pins at one node at the block's centre, so a
# partition's whole current enters its straps there. This check splits each partition strap into pins of
# about 10.8 um, among which the analysis shares the partition's current, and reads the drop at every instance
# pin against the top's share of the budget. It reads the final DEF, the sign-off power report of the top
# and the partition's own sign-off power, so it runs after both sign-off runs. It first checks that the
# sign-off configuration's power sources are those that the grid stage wrote.
IR_TOP_DIR ?= build/ir-top
IR_TOP_POWER ?= build/signoff/flexe_shim/power/instances.tsv
IR_PHY_REPORT ?= build/signoff/flexe_phy/report.json
IR_TOP_LIMIT_PCT ?= 1.8
IR_SCALE ?= 1.0

# $(call ir_top,OUT,POWER_SCALE)
define ir_top
@mkdir -p $(1)
$(PYTHON) flow/check_sources.py signoff/flexe_shim.toml $(BUILD)/flexe_shim/power_sources.toml
@test -f $(IR_TOP_POWER) || { echo "FAIL ir-top: no power report $(IR_TOP_POWER)"; exit 1; }
$(PYTHON) flow/split_supply_pins.py $(BUILD)/flexe_phy/flexe_phy.lef $(1)/flexe_phy_split.lef
PARTITION_MW=$$($(PYTHON) -c "import json; print(json.load(open('$(IR_PHY_REPORT)'))['figures']['power_mw'] * $(2))") \
	BLOCK_LEF=$(1)/flexe_phy_split.lef DEF=$(BUILD)/flexe_shim/final.def MACROS="$(flexe_shim_MACROS)" \
	TOP_POWER=$(IR_TOP_POWER) LIMIT_PCT=$(IR_TOP_LIMIT_PCT) OUT=$(1) $(OPENROAD) flow/ir_top.tcl > $(1)/ir_top.log 2>&1; \
	status=$$?; cat $(1)/summary.txt 2>/dev/null || tail -5 $(1)/ir_top.log; exit $$status
endef

ir-top:
	$(call ir_top,$(IR_TOP_DIR),$(IR_SCALE))

# Three times the partitions' power must fail on its drop, not on a crash.
ir-top-bad:
	@if $(MAKE) --no-print-directory ir-top IR_TOP_DIR=$(IR_TOP_DIR)/bad IR_SCALE=3 >/dev/null 2>&1; then \
		echo "FAIL ir-top-bad: the check passed at three times the partitions' power"; exit 1; fi
	@grep -q "^FAIL VDD_SW" $(IR_TOP_DIR)/bad/summary.txt || { echo "FAIL ir-top-bad: no drop judged"; exit 1; }
	@echo "PASS ir-top-bad: the check fails at three times the partitions' power"

# PIN MAP
# The pin, budget and bump tables of the integration notes, from the routed layouts and the SDCs.
.PHONY: pin-map
pin-map: $(BUILD)/flexe_phy/flexe_phy.lef $(BUILD)/flexe_shim/final.def
	$(PYTHON) flow/pin_map.py --lef $(BUILD)/flexe_phy/flexe_phy.lef --def $(BUILD)/flexe_shim/final.def \
		--bumps $(BUILD)/flexe_shim/bumps.toml --out doc/pin_map.rst

