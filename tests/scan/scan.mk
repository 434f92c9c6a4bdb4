# SCAN SHIFT FLUSH
# Every chain of the partition and of the top with its four partitions, from the gate netlists of the
# placed or routed databases. The databases are read where they stand and never rebuilt from here.
PHY_DB ?= build/flow/flexe_phy/final.odb
SHIM_DB ?= build/flow/flexe_shim/final.odb
PHY_CHAINS ?= $(dir $(PHY_DB))scan_chains.txt
SHIM_CHAINS ?= $(dir $(SHIM_DB))scan_chains.txt
SCAN_OUT ?= build/scan
SCAN_BROKEN_CHAIN ?= scan_in[3]
SCAN_OPENROAD ?= openroad -no_init -no_splash -threads 2 -exit
PYTHON ?= python3

.PHONY: scan-flush scan-flush-bad

scan-flush:
	@mkdir -p $(SCAN_OUT)
	DB=$(PHY_DB) NETLIST=$(SCAN_OUT)/flexe_phy.v $(SCAN_OPENROAD) flow/write_netlist.tcl \
		> $(SCAN_OUT)/netlist_flexe_phy.log 2>&1 || { tail -5 $(SCAN_OUT)/netlist_flexe_phy.log; exit 1; }
	DB=$(SHIM_DB) NETLIST=$(SCAN_OUT)/flexe_shim.v $(SCAN_OPENROAD) flow/write_netlist.tcl \
		> $(SCAN_OUT)/netlist_flexe_shim.log 2>&1 || { tail -5 $(SCAN_OUT)/netlist_flexe_shim.log; exit 1; }
	$(PYTHON) tests/scan/scan_flush.py --out $(SCAN_OUT) --phy $(SCAN_OUT)/flexe_phy.v $(PHY_CHAINS) \
		--shim $(SCAN_OUT)/flexe_shim.v $(SHIM_CHAINS)

# The same check on a partition netlist with one chain broken must fail that chain and only that one.
scan-flush-bad:
	@mkdir -p $(SCAN_OUT)/bad
	DB=$(PHY_DB) CHAINS=$(PHY_CHAINS) CHAIN='$(SCAN_BROKEN_CHAIN)' NETLIST=$(SCAN_OUT)/bad/flexe_phy.v \
		$(SCAN_OPENROAD) tests/scan/break_chain.tcl > $(SCAN_OUT)/bad/netlist.log 2>&1 \
		|| { tail -5 $(SCAN_OUT)/bad/netlist.log; exit 1; }
	$(PYTHON) tests/scan/scan_flush.py --out $(SCAN_OUT)/bad --phy $(SCAN_OUT)/bad/flexe_phy.v $(PHY_CHAINS) \
		--expect-fail '$(SCAN_BROKEN_CHAIN)'
