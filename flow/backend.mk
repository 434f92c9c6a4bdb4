# BACK END
# Clock tree with setup and hold repair at SS and FF, global route with repair, detailed route, then
# fill, extraction and the stream. Each stage saves its database and runs again only when its inputs
# change. The top starts once the partition's final views exist.
.PHONY: cts route final gds gds-phy gds-shim

backend_env = DESIGN=$* RESULTS=$(BUILD)/$* MACROS="$($*_MACROS)" SDC=$($*_SDC) SIGNAL_LAYERS=$($*_LAYERS) \
	BLOCK_LIBS="$($*_BLOCK_LIBS)" HOLD_MARGIN_PS=$($*_HOLD_MARGIN_PS) SETUP_MARGIN_PS=$($*_SETUP_MARGIN_PS) CTS_CLUSTER_SIZE=$($*_CTS_CLUSTER_SIZE) \
	CTS_CLUSTER_DIAMETER=$($*_CTS_CLUSTER_DIAMETER) GRT_ADJUSTMENT=$($*_GRT_ADJUSTMENT) \
	SLEW_PASSES=$($*_SLEW_PASSES) SLEW_MARGIN=$($*_SLEW_MARGIN) ECO_SLEW_MARGIN=$($*_ECO_SLEW_MARGIN)
backend_libs = $(foreach lib,$($*_BLOCK_LIBS),$(lib) $(subst _ss.lib,_ff.lib,$(lib)))
backend_scripts = flow/corners.tcl flow/clock_report.tcl flow/fences.tcl

# TREE AND ROUTE SETTINGS BY LEVEL
# The global router keeps clock nets on the clock layers only above the leaves, so a leaf routes on M2 and
# M3 like a signal. At the top, whose registers spread over a band 457 um long, leaves of 20 sinks within
# 30 um detoured round the calendar memories and reached 207 ps of slew at global route. Its leaves are
# smaller.
flexe_phy_CTS_CLUSTER_SIZE = 20
flexe_phy_CTS_CLUSTER_DIAMETER = 30
flexe_phy_GRT_ADJUSTMENT = 0.3
flexe_shim_CTS_CLUSTER_SIZE = 12
flexe_shim_CTS_CLUSTER_DIAMETER = 20
flexe_shim_GRT_ADJUSTMENT = 0.3

# The top's global route left 99 pins over the slew limit at SS after its repair and new route
# (shim-route-3), on band nets of 150 to 350 um from single gates and clamps. There slew is repaired again
# on each new route, with a margin (in percent) for the detailed router's detours. The partition does it
# once: phy-route-7's routed database held 17 nets within 30 ps of the limit (two receive queue nets of 88
# and 100 loads, and deskew nets of one load 53 to 70 um long), and its final report read up to 334.6 ps.
flexe_phy_SLEW_PASSES = 1
flexe_phy_SLEW_MARGIN = 20
flexe_shim_SLEW_PASSES = 2
flexe_shim_SLEW_MARGIN = 20

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb $$($$*_SDC) $$(backend_libs) flow/cts.tcl $$(wildcard flow/cts_$$*.tcl) \
		$(backend_scripts) FORCE
	$(call stage,cts,CLOCK_LAYERS $*_CTS_CLUSTER_SIZE $*_CTS_CLUSTER_DIAMETER $*_SETUP_MARGIN_PS $*_HOLD_MARGIN_PS,$(backend_env) $(TIMED) $(OPENROAD) flow/cts.tcl)

$(BUILD)/%/global_route.odb: $(BUILD)/%/cts.odb $$($$*_SDC) $$(backend_libs) flow/global_route.tcl $(backend_scripts) FORCE
	$(call stage,global_route,CLOCK_LAYERS $*_HOLD_MARGIN_PS $*_SETUP_MARGIN_PS $*_GRT_ADJUSTMENT $*_SLEW_PASSES $*_SLEW_MARGIN,$(backend_env) $(TIMED) $(OPENROAD) flow/global_route.tcl)

$(BUILD)/%/route.odb: $(BUILD)/%/global_route.odb $$($$*_SDC) $$(backend_libs) flow/route.tcl $(backend_scripts) FORCE
	$(call stage,route,CLOCK_LAYERS,$(backend_env) $(TIMED) $(OPENROAD) flow/route.tcl)

# HOLD ECO
# Hold is repaired at global route with a margin for what extraction and flat timing at the top take off
# it (12 ps in the partition, 6 ps at the top, whose hold buffers already number 1,800). Whatever extraction
# still shows below the ECO's margin is mended on the routed database.
flexe_phy_HOLD_MARGIN_PS = 12
flexe_shim_HOLD_MARGIN_PS = 6

# Setup is repaired with a margin for what extraction and the router's detours take off it: phy-route-3
# ended at +0.1 ps at SS with none.
flexe_phy_SETUP_MARGIN_PS = 8
flexe_shim_SETUP_MARGIN_PS = 8
export ECO_HOLD_MARGIN_PS = 2

# Pins within this margin of the slew limit at SS after the ECO's swaps get a buffer beside their driver
# (in ps). The detailed router lengthens long nets past what global route's repair saw (u_rx/u_deskew/
# _09909_/B2 at 330 ps in phy-signoff-8, u_xbar_tx/_5968_/A1 at 382.7 ps in shim-signoff-2). The partition's
# margin is 0, so its ECO places a buffer only for a pin over the limit: in phy-route-7 and phy-route-8 the
# detailed route of 17 and three such buffers stopped with DRT-1231 (a pin without an access point) at a
# flop that no buffer or swap had touched. Its long nets are buffered before routing instead (fanout cap,
# slew pass).
# eco_apply.tcl places no slew buffers at the top (a margin no pin can meet): with fences in the design,
# its check_placement stopped with a range error after placing shim-route-5's 126 buffers, the fault that
# report.tcl avoids by lifting the fences for the check. The top's own ECO, eco_flexe_shim.tcl, places
# them with the fences taken off, and mends hold and setup by cells beside the pins.
flexe_phy_ECO_SLEW_MARGIN = 0
flexe_shim_ECO_SLEW_MARGIN = -10000

# A level with a script of its own (flow/eco_LEVEL.tcl) runs it last, on eco_apply.tcl's database.
$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb $$($$*_SDC) $$(backend_libs) flow/eco.tcl flow/eco_apply.tcl \
		$$(wildcard flow/eco_$$*.tcl) $(backend_scripts) FORCE
	$(call stage,eco,ECO_HOLD_MARGIN_PS $*_ECO_SLEW_MARGIN,( $(backend_env) $(TIMED) $(OPENROAD) flow/eco.tcl && \
		$(backend_env) $(OPENROAD) flow/eco_apply.tcl $(if $(wildcard flow/eco_$*.tcl),&& \
		$(backend_env) $(OPENROAD) flow/eco_$*.tcl) ))

# The SPEF, DEF and netlist are written with the final database.
$(BUILD)/%/final.spef $(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb
	@test -f $@

$(BUILD)/%/final.odb: $(BUILD)/%/eco.odb $$($$*_SDC) $$(backend_libs) flow/finish.tcl $(backend_scripts) FORCE
	$(call stage,final,,$(backend_env) $(TIMED) $(OPENROAD) flow/finish.tcl)

# STREAM
# The kit's stream script merges the cells' layouts into the DEF. The technology file lists every LEF
# relative to the DEF's folder, as the script expects. The memories have no layout in the kit and stay
# empty cells; the partition's own stream goes into the top's. Sign-off draws a level's own memories from
# their LEF pins, but nothing inside the partition's cell at the top, so the partition's top cell also
# carries its memories' M4 supply bars, on which the via pads of its memory grid land (2,080 M4.W.3
# markers in shim-signoff-1 without them). Drawn inside the memory cells, they broke M4 spacing to the
# pins that sign-off draws there.
kit = $(FLOW_HOME)/platforms/asap7
kit_lefs = $(kit)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(kit)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_gds = $(foreach vt,L R SL,$(kit)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
flexe_phy_GDS = $(BUILD)/flexe_phy/memory_bars.gds
flexe_shim_GDS = $(BUILD)/flexe_phy/final.gds

$(BUILD)/%/memory_bars.gds: $(BUILD)/%/final.def $(kit)/KLayout/asap7.lyt flow/memory_bars.py \
		$(foreach macro,$(KIT_MACROS),$(kit)/lef/$(macro).lef) FORCE
	$(call stage,memory_bars,,$(KLAYOUT_PYTHON) flow/memory_bars.py --tech $(kit)/KLayout/asap7.lyt --def $< \
		--design $* --output $@ $(filter %.lef,$^))

$(BUILD)/%/klayout.lyt: $(kit)/KLayout/asap7.lyt $$($$*_BLOCK_LEFS) FORCE
	$(call stage,klayout,,$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $(@D) --lef-files $(kit_lefs) $(foreach macro,$($*_MACROS),$(kit)/lef/$(macro).lef) \
		$($*_BLOCK_LEFS))

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(BUILD)/%/klayout.lyt $$($$*_GDS) FORCE
	$(call stage,stream,,GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=$* \
		-rd in_def=$(@D)/final.def -rd in_files="$(kit_gds) $($*_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/image.tcl FORCE
	$(call stage,final_image,,QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final DESIGN=$* RESULTS=$(BUILD)/$* \
		$(OPENROAD) flow/image.tcl)

cts: $(BUILD)/flexe_phy/cts.odb
route: $(BUILD)/flexe_phy/route.odb
final: $(BUILD)/flexe_phy/final.odb
gds-phy: $(BUILD)/flexe_phy/final.gds $(BUILD)/flexe_phy/final.png views-phy
gds-shim: $(BUILD)/flexe_shim/final.gds $(BUILD)/flexe_shim/final.png
gds: gds-phy gds-shim
