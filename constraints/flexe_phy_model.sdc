# CLOCK
# The partition's timing models are written from this file alone. write_timing_model would count an
# input's driving cell into every arc, so none is set here. The top applies its own drivers, loads,
# uncertainty and derates to the model's delay arcs; the derates inside the partition are folded into its
# setup and hold values by flow/model_derates.tcl.
create_clock -name clk -period 888 [get_ports clk]
