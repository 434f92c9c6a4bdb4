# CONTINUOUS INTEGRATION
# Every landing: lock, design, bench, mutants and coverage of the top, lock,
# design, mutants and coverage of the partition, the partition through global placement
# with its checks, the TMR copy count and the early constraint runs of both levels.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: ci ci-function

ci-function:
	$(SIGNOFF) run signoff/flexe_shim.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci-flexe_shim
	python3 tests/phy_bench/make_upset_bench.py --check
	$(SIGNOFF) run signoff/flexe_phy.toml -j $(SIGNOFF_CORES) --only lock,design,mutants,coverage --out build/signoff/ci-flexe_phy

ci: ci-function ci-flow check-tmr ci-early
	@echo "ci: 4 passed, 0 failed"

# SEU injection into every TMR copy, in traffic and during a switch
.PHONY: seu
seu:
	tests/seu/run_seu.sh build/seu

# Trial global route of the placed partition, for the congestion of the deskew channel
.PHONY: congestion-phy
congestion-phy: $(BUILD)/flexe_phy/place.odb
	DESIGN=flexe_phy RESULTS=$(BUILD)/flexe_phy MACROS="$(flexe_phy_MACROS)" BLACKBOXES="" BLOCK_LEFS="" BLOCK_LIBS="" \
	  SIGNAL_LAYERS=M2-M6 $(OPENROAD) flow/congestion.tcl > $(BUILD)/flexe_phy/congestion.log 2>&1
	grep -A8 "Resource        Demand" $(BUILD)/flexe_phy/congestion.log
