# PARTITION UPSET BENCH
# The extra bench of signoff/flexe_phy.toml runs a copy of the shim and of the bench top, written
# from rtl/top/flexe_shim.sv and tb/flexe_tb.sv. phy-bench-check fails when either has moved on.
.PHONY: phy-bench-files phy-bench-check

phy-bench-files:
	python3 tests/phy_bench/make_upset_bench.py

phy-bench-check:
	python3 tests/phy_bench/make_upset_bench.py --check
