export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8

# SETTINGS BY STAGE
export CLOCK_PS = 888
export CORE_UTILIZATION = 0.56
export MACRO_HALO = 1.08
export TAP_DISTANCE = 25
export SIGNAL_LAYERS = M2-M6
export CLOCK_LAYERS = M4-M6

BUILD := build/flow
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= python3
SIGNOFF ?= signoff
STAMP = $(PYTHON) flow/stamp.py
TIMED = /usr/bin/time -a -o $(@D)/runtime.txt -f "$(@F) %e s %M kB"

PHY_RTL ?= rtl/flexe_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/phy/*.sv)
SHIM_RTL ?= $(PHY_RTL) $(wildcard rtl/top/*.sv)

# LEVELS
# Synthesis knows every memory of the kit that the RTL names; each level places its own MACROS.
export KIT_MACROS = fakeram7_128x64 fakeregfile_32x46 fakeram7_256x32
flexe_phy_RTL = $(PHY_RTL)
flexe_phy_MACROS = fakeram7_128x64 fakeregfile_32x46
flexe_phy_BLACKBOXES =
flexe_phy_SDC = constraints/flexe_phy_func.sdc
flexe_phy_ASYNC =
flexe_phy_LAYERS = $(SIGNAL_LAYERS)
flexe_phy_BLOCK_LEFS =
flexe_phy_BLOCK_LIBS =
flexe_phy_PLACE_DENSITY = 0.60
flexe_phy_PLACE_ROUTABILITY = 0
flexe_phy_MAX_FANOUT = 32

# The top routes signals up to M7 and times the partitions by their slow-corner model.
flexe_shim_RTL = $(SHIM_RTL)
flexe_shim_MACROS = fakeram7_256x32
flexe_shim_BLACKBOXES = flexe_phy
flexe_shim_SDC = constraints/flexe_shim_func.sdc
flexe_shim_ASYNC = rst_n presetn
flexe_shim_LAYERS = M2-M7
flexe_shim_BLOCK_LEFS = $(BUILD)/flexe_phy/flexe_phy.lef
flexe_shim_BLOCK_LIBS = $(BUILD)/flexe_phy/flexe_phy_ss.lib
flexe_shim_PLACE_DENSITY = 0.30
flexe_shim_PLACE_ROUTABILITY = 1
flexe_shim_MAX_FANOUT =

stage_env = DESIGN=$* RESULTS=$(BUILD)/$* MACROS="$($*_MACROS)" BLACKBOXES="$($*_BLACKBOXES)" \
	RTL="$($*_RTL)" SDC=$($*_SDC) ASYNC_INPUTS="$($*_ASYNC)" \
	BLOCK_LEFS="$($*_BLOCK_LEFS)" BLOCK_LIBS="$($*_BLOCK_LIBS)" SIGNAL_LAYERS=$($*_LAYERS)

place_env = PLACE_DENSITY=$($*_PLACE_DENSITY) PLACE_ROUTABILITY=$($*_PLACE_ROUTABILITY)

# CONTENT STAMPS
# A stage runs only when the hash of its inputs and settings differs from the one stored beside its
# output (OUTPUT.hash), so file dates never decide. Every stage target is therefore forced, and its
# recipe compares the hash first. The stamp is removed before a run, so a failed run is never taken
# for a finished one.
settings = $(foreach name,$(1),$(name)=$($(name))) $(stage_env)
inputs = $(filter-out FORCE,$^)

# $(call stage,LOG,SETTINGS,COMMAND)
define stage
@mkdir -p $(@D)
@if $(STAMP) check $@ '$(call settings,$(2))' $(inputs); then \
	echo "$@ is up to date"; \
else \
	rm -f $@.hash; \
	echo "building $@"; \
	$(3) > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }; \
	$(STAMP) write $@ '$(call settings,$(2))' $(inputs); \
fi
endef

.PHONY: FORCE synth floorplan place place-phy place-shim views-phy early-views-phy ci-flow ci-early check-floorplan \
	check-tmr clean-flow
.SECONDARY:
.SECONDEXPANSION:
FORCE:

# STAGES
$(BUILD)/%/synth.v: flow/synth.tcl $$($$*_RTL) FORCE
	$(call stage,synth,CLOCK_PS KIT_MACROS,$(stage_env) $(TIMED) $(YOSYS) -c flow/synth.tcl)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $$($$*_SDC) $$($$*_BLOCK_LEFS) $$($$*_BLOCK_LIBS) flow/floorplan.tcl \
		flow/floorplan_%.tcl flow/scan_swap.tcl flow/views.tcl FORCE
	$(call stage,floorplan,CORE_UTILIZATION MACRO_HALO TAP_DISTANCE,$(stage_env) $(TIMED) $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/%/grid.odb: $(BUILD)/%/floorplan.odb $$($$*_BLOCK_LEFS) $$($$*_BLOCK_LIBS) flow/pdn_%.tcl flow/views.tcl FORCE
	$(call stage,grid,MACRO_HALO,$(stage_env) $(TIMED) $(OPENROAD) flow/pdn_$*.tcl)

$(BUILD)/%/global_place.odb: $(BUILD)/%/grid.odb $$($$*_SDC) $$($$*_BLOCK_LIBS) flow/global_place.tcl flow/views.tcl \
		$$(wildcard flow/fences_$$*.tcl) flow/scan_stitch.tcl flow/trace.tcl flow/report.tcl FORCE
	$(call stage,global_place,$*_PLACE_DENSITY $*_PLACE_ROUTABILITY CLOCK_LAYERS,$(stage_env) $(place_env) $(TIMED) \
		$(OPENROAD) flow/global_place.tcl)

$(BUILD)/%/place.odb: $(BUILD)/%/global_place.odb $$($$*_SDC) $$($$*_BLOCK_LIBS) flow/detail_place.tcl \
		flow/fences.tcl flow/views.tcl flow/trace.tcl flow/report.tcl FORCE
	$(call stage,place,CLOCK_LAYERS $*_MAX_FANOUT,$(stage_env) $(place_env) MAX_FANOUT=$($*_MAX_FANOUT) $(TIMED) \
		$(OPENROAD) flow/detail_place.tcl)

# The layout picture is drawn off screen.
$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/image.tcl FORCE
	$(call stage,image,,QT_QPA_PLATFORM=offscreen $(stage_env) $(OPENROAD) flow/image.tcl)

# The placed top in its other functional mode, at SS. Each mode is read in a session of its own.
$(BUILD)/flexe_shim/place_func_200g.timing.txt: $(BUILD)/flexe_shim/place.odb constraints/flexe_shim_func.sdc \
		constraints/flexe_shim_func_200g.sdc flow/mode_timing.tcl flow/views.tcl $(flexe_shim_BLOCK_LIBS) FORCE
	$(call stage,place_func_200g,,MODE_SDC=constraints/flexe_shim_func_200g.sdc $(stage_env) $(OPENROAD) flow/mode_timing.tcl)

$(BUILD)/flexe_shim/place_func_200g.timing.txt: private stage_env = DESIGN=flexe_shim RESULTS=$(BUILD)/flexe_shim \
	MACROS="$(flexe_shim_MACROS)" BLOCK_LIBS="$(flexe_shim_BLOCK_LIBS)"

# PARTITION VIEWS
# The top places the partition from the abstract of its final layout and times it by models of that
# layout, one corner a session. The top's flow reads the SS model; sign-off reads all three. The early
# views come from the placed partition, so that the top's constraints can be checked before routing.
phy_views = DESIGN=flexe_phy RESULTS=$(BUILD)/flexe_phy

$(BUILD)/flexe_phy/flexe_phy.lef: $(BUILD)/flexe_phy/final.odb flow/abstract.tcl FORCE
	$(call stage,abstract,,$(phy_views) VIEW_STAGE=final VIEWS=$(@D) $(OPENROAD) flow/abstract.tcl)

$(BUILD)/flexe_phy/flexe_phy_%.lib: $(BUILD)/flexe_phy/final.odb $(BUILD)/flexe_phy/final.spef \
		constraints/flexe_phy_model.sdc constraints/flexe_phy_func.sdc flow/timing_model.tcl flow/model_derates.tcl \
		flow/views.tcl FORCE
	$(call stage,timing_model_$*,,CORNER=$* $(phy_views) MACROS="$(flexe_phy_MACROS)" BLOCK_LIBS= \
		VIEW_STAGE=final VIEWS=$(@D) $(TIMED) $(OPENROAD) flow/timing_model.tcl)

$(BUILD)/flexe_phy/early/flexe_phy.lef: $(BUILD)/flexe_phy/place.odb flow/abstract.tcl FORCE
	$(call stage,abstract,,$(phy_views) VIEW_STAGE=place VIEWS=$(@D) $(OPENROAD) flow/abstract.tcl)

$(BUILD)/flexe_phy/early/flexe_phy_%.lib: $(BUILD)/flexe_phy/place.odb constraints/flexe_phy_model.sdc \
		flow/timing_model.tcl flow/views.tcl FORCE
	$(call stage,timing_model_$*,,CORNER=$* $(phy_views) MACROS="$(flexe_phy_MACROS)" BLOCK_LIBS= \
		VIEW_STAGE=place VIEWS=$(@D) $(TIMED) $(OPENROAD) flow/timing_model.tcl)

synth: $(BUILD)/flexe_phy/synth.v
floorplan: $(BUILD)/flexe_phy/floorplan.odb
place: $(BUILD)/flexe_phy/place.odb $(BUILD)/flexe_phy/place.png
place-phy: place
views-phy: $(BUILD)/flexe_phy/flexe_phy.lef $(BUILD)/flexe_phy/flexe_phy_ss.lib $(BUILD)/flexe_phy/flexe_phy_tt.lib \
	$(BUILD)/flexe_phy/flexe_phy_ff.lib
early-views-phy: $(BUILD)/flexe_phy/early/flexe_phy.lef $(BUILD)/flexe_phy/early/flexe_phy_ss.lib \
	$(BUILD)/flexe_phy/early/flexe_phy_tt.lib $(BUILD)/flexe_phy/early/flexe_phy_ff.lib
place-shim: $(BUILD)/flexe_shim/place.odb $(BUILD)/flexe_shim/place.png $(BUILD)/flexe_shim/place_func_200g.timing.txt

# CHECKS
# The partition through global placement, held to its constraints, macros, supplies and floorplan targets.
ci-flow: $(BUILD)/flexe_phy/global_place.odb
	$(PYTHON) flow/check_floorplan.py $(BUILD)/flexe_phy/global_place.json

# Constraints and taps of both levels before routing: the partition as placed, the top as synthesized
# and timed through the partition's views.
ci-early: $(BUILD)/flexe_phy/global_place.odb $(BUILD)/flexe_shim/synth.v early-views-phy
	$(SIGNOFF) run signoff/flexe_phy.toml -j $(THREADS) --early $(BUILD)/flexe_phy/global_place.odb \
		--out build/signoff/early-flexe_phy
	$(SIGNOFF) run signoff/flexe_shim.toml -j $(THREADS) --early $(BUILD)/flexe_shim/synth.v \
		-D phy_views=$(BUILD)/flexe_phy/early --out build/signoff/early-flexe_shim

check-floorplan: $(BUILD)/flexe_phy/place.odb
	$(PYTHON) flow/check_floorplan.py $(BUILD)/flexe_phy/place.json

# Every triplicated register keeps three flops through synthesis.
check-tmr: $(BUILD)/flexe_phy/synth.v $(BUILD)/flexe_shim/synth.v
	$(PYTHON) flow/check_tmr.py $(BUILD)/flexe_phy/synth.v $(flexe_phy_RTL)
	$(PYTHON) flow/check_tmr.py $(BUILD)/flexe_shim/synth.v $(wildcard rtl/top/*.sv)

clean-flow:
	rm -rf $(BUILD)/flexe_phy $(BUILD)/flexe_shim

# CONTINUOUS INTEGRATION
include ci.mk
include flow/backend.mk
include flow/targets.mk
include tests/scan/scan.mk
include tests/xsim/xsim.mk
include tests/mode/mode.mk
include formal/murphi/model.mk
include tests/phy_bench/phy_bench.mk
include flow/signoff_checks.mk
include flow/views.mk
include flow/release.mk
