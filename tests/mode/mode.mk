# MODE CHANGES WITH VDD_SW
# The bench's mode_down, mode_up, cal_unpowered and cal_unpowered_late runs, and a four-state replay of the
# first two on the RTL with every output of PHYs 2 and 3 unknown while VDD_SW is off. mode-change-bad breaks
# each sequence and passes only when every run catches it.
MODE_OUT ?= build/mode

.PHONY: mode-change mode-change-bad

mode-change:
	tests/mode/run_mode.sh $(MODE_OUT)

mode-change-bad:
	tests/mode/run_mode.sh $(MODE_OUT) bad
