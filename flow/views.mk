# HAND-OFF VIEWS
# Both levels' views for chip integration, taken from the routed results. The LEF, Liberty and SDC files
# are small and are also kept in views/ (make update-views); the GDS, netlists and SPEF are only rebuilt,
# and the manifest gives their sizes and hashes.
.PHONY: views update-views check-views-bad

# Spelled as $(BUILD), the results are first brought up to date by the flow's own targets. Any other
# path, such as a kept copy of the best routed database or an absolute path to the flow's folder, is
# read as it stands and never rebuilt.
VIEWS_RESULTS ?= $(BUILD)
VIEWS_DIR ?= build/views
view_designs = flexe_phy flexe_shim
view_corners = ss tt ff

kept_views = $(foreach design,$(view_designs),$(VIEWS_DIR)/$(design).lef \
	$(foreach corner,$(view_corners),$(VIEWS_DIR)/$(design)_$(corner).lib) \
	$(foreach mode,$($(design)_MODES),$(VIEWS_DIR)/$(design)_$(mode).sdc))
rebuilt_views = $(foreach design,$(view_designs),$(foreach suffix,.gds .v _pg.v .spef,$(VIEWS_DIR)/$(design)$(suffix))) \
	$(VIEWS_DIR)/flexe_shim.upf
spef_links = $(foreach design,$(view_designs),$(foreach corner,$(view_corners),$(VIEWS_DIR)/$(design)_$(corner).spef))
liberty_comment = s|^\(  comment *: \)"";|\1"Written by $(1)";|

# PARTITION ABSTRACT AND MODELS
# The top was built on these exact files, so they are copied from the partition's own targets and only
# gain a line that names their script.
$(VIEWS_DIR)/flexe_phy.lef: $(VIEWS_RESULTS)/flexe_phy/flexe_phy.lef
	@mkdir -p $(@D)
	sed '1i # Written by flow/abstract.tcl' $< > $@

$(VIEWS_DIR)/flexe_phy_%.lib: $(VIEWS_RESULTS)/flexe_phy/flexe_phy_%.lib
	@mkdir -p $(@D)
	sed '$(call liberty_comment,flow/timing_model.tcl)' $< > $@

# TOP ABSTRACT AND MODELS
# One corner a session, each with the partition's model of the same corner.
$(VIEWS_DIR)/flexe_shim.lef: $(VIEWS_RESULTS)/flexe_shim/final.odb flow/abstract.tcl FORCE
	$(call stage,flexe_shim_abstract,,( DESIGN=flexe_shim RESULTS=$(VIEWS_RESULTS)/flexe_shim VIEW_STAGE=final VIEWS=$(@D) \
		$(TIMED) $(OPENROAD) flow/abstract.tcl && sed -i '1i # Written by flow/abstract.tcl' $@ ))

$(VIEWS_DIR)/flexe_shim_%.lib: $(VIEWS_RESULTS)/flexe_shim/final.odb $(VIEWS_RESULTS)/flexe_shim/final.spef \
		$(VIEWS_RESULTS)/flexe_phy/flexe_phy_%.lib constraints/flexe_shim_model.sdc \
		constraints/flexe_shim_func.sdc flow/top_model.tcl flow/model_derates.tcl flow/views.tcl FORCE
	$(call stage,flexe_shim_model_$*,,( CORNER=$* DESIGN=flexe_shim RESULTS=$(VIEWS_RESULTS)/flexe_shim \
		MACROS="$(flexe_shim_MACROS)" BLOCK_LIBS=$(VIEWS_RESULTS)/flexe_phy/flexe_phy_$*.lib VIEWS=$(@D) \
		$(TIMED) $(OPENROAD) flow/top_model.tcl && sed -i '$(call liberty_comment,flow/top_model.tcl)' $@ ))

# MODE CONSTRAINTS
$(VIEWS_DIR)/flexe_phy_%.sdc: constraints/flexe_phy_%.sdc $(VIEWS_RESULTS)/flexe_phy/final.odb $(VIEWS_RESULTS)/flexe_phy/final.spef \
		flow/view_sdc.tcl flow/views.tcl FORCE
	$(call stage,flexe_phy_sdc_$*,,( MODE_SDC=$< SDC_VIEW=$@ DESIGN=flexe_phy RESULTS=$(VIEWS_RESULTS)/flexe_phy \
		MACROS="$(flexe_phy_MACROS)" BLOCK_LIBS= $(TIMED) $(OPENROAD) flow/view_sdc.tcl && \
		sed -i '1i # Written by flow/view_sdc.tcl from $<' $@ ))

$(VIEWS_DIR)/flexe_shim_%.sdc: constraints/flexe_shim_%.sdc $(flexe_shim_SDC) $(VIEWS_RESULTS)/flexe_shim/final.odb \
		$(VIEWS_RESULTS)/flexe_shim/final.spef $(VIEWS_RESULTS)/flexe_phy/flexe_phy_ss.lib flow/view_sdc.tcl flow/views.tcl FORCE
	$(call stage,flexe_shim_sdc_$*,,( MODE_SDC=$< SDC_VIEW=$@ DESIGN=flexe_shim RESULTS=$(VIEWS_RESULTS)/flexe_shim \
		MACROS="$(flexe_shim_MACROS)" BLOCK_LIBS=$(VIEWS_RESULTS)/flexe_phy/flexe_phy_ss.lib $(TIMED) $(OPENROAD) \
		flow/view_sdc.tcl && sed -i '1i # Written by flow/view_sdc.tcl from $<' $@ ))

# NETLISTS
$(foreach design,$(view_designs),$(VIEWS_DIR)/$(design)_pg.v): $(VIEWS_DIR)/%_pg.v: $(VIEWS_RESULTS)/%/final.odb \
		flow/view_netlists.tcl FORCE
	$(call stage,$*_netlists,,( DESIGN=$* RESULTS=$(VIEWS_RESULTS)/$* VIEWS=$(@D) $(TIMED) $(OPENROAD) flow/view_netlists.tcl && \
		sed -i '1i // Written by flow/view_netlists.tcl' $(@D)/$*.v $@ ))

$(foreach design,$(view_designs),$(VIEWS_DIR)/$(design).v): $(VIEWS_DIR)/%.v: $(VIEWS_DIR)/%_pg.v
	@test -f $@

# LAYOUT, PARASITICS AND SUPPLIES
# The top's stream already holds the partition's cell.
$(VIEWS_DIR)/%.gds: $(VIEWS_RESULTS)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so each level has a single extraction, to which views writes
# links by the names of SS, TT and FF.
$(VIEWS_DIR)/%.spef: $(VIEWS_RESULTS)/%/final.spef
	@mkdir -p $(@D)
	sed '1i // Written by flow/finish.tcl. The kit has one set of extraction rules, so this extraction serves SS, TT and FF.' \
		$< > $@

$(VIEWS_DIR)/flexe_shim.upf: constraints/flexe_shim.upf
	@mkdir -p $(@D)
	cp $< $@

views: $(kept_views) $(rebuilt_views)
	@for design in $(view_designs); do for corner in $(view_corners); do \
		ln -sfn $$design.spef $(VIEWS_DIR)/$${design}_$$corner.spef; done; done
	$(PYTHON) flow/check_supplies.py constraints/flexe_shim.upf $(VIEWS_DIR)/flexe_shim_pg.v flexe_shim
	$(PYTHON) flow/manifest.py $(VIEWS_DIR)/manifest.txt $(kept_views) $(rebuilt_views) $(spef_links) \
		--kept $(notdir $(kept_views))

# Sign-off's rebuilt check compares the committed views with the ones that make views writes.
update-views: views
	@mkdir -p views
	cp $(kept_views) $(VIEWS_DIR)/manifest.txt views/

# The supply check must fail on a netlist that puts u_phy2 on the always-on supply.
check-views-bad: $(VIEWS_DIR)/flexe_shim_pg.v
	@mkdir -p $(VIEWS_DIR)/bad
	sed '/ u_phy2 (/,/;/ s/\.VDD(VDD_SW)/.VDD(VDD)/' $< > $(VIEWS_DIR)/bad/flexe_shim_pg.v
	@if $(PYTHON) flow/check_supplies.py constraints/flexe_shim.upf $(VIEWS_DIR)/bad/flexe_shim_pg.v flexe_shim; then \
		echo "FAIL check-views-bad: the supply check passed with u_phy2 on VDD"; exit 1; fi
	@rm -r $(VIEWS_DIR)/bad
	@echo "PASS check-views-bad: the supply check fails with u_phy2 on VDD"

# The layout pictures of the documents, from the final databases (um per pixel: about 1,000 pixels
# across the top, 1,200 across the partition).
.PHONY: pictures
picture_resolution_flexe_shim = 0.476
picture_resolution_flexe_phy = 0.1
pictures: $(BUILD)/flexe_phy/final.odb $(BUILD)/flexe_shim/final.odb flow/picture.tcl
	@mkdir -p doc/images
	for design in flexe_phy flexe_shim; do \
		QT_QPA_PLATFORM=offscreen RESULTS=$(BUILD)/$$design PICTURE=$(CURDIR)/doc/images/$${design}_final.png \
		RESOLUTION=$$(case $$design in flexe_phy) echo $(picture_resolution_flexe_phy);; \
			*) echo $(picture_resolution_flexe_shim);; esac) \
		$(OPENROAD) flow/picture.tcl || exit 1; done
