# CLOCKS
create_clock -name clk -period 888 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_views [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay $sram_views
set_timing_derate -late 1.10 -cell_delay $sram_views

# TEST CONTROL
# Scan shift and test mode are off in functional operation; the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {phy*_tx_valid phy*_tx_data[*]}]
set_load 10 [get_ports {cl_rx_* cl_tx_req* apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# PCS
set pcs_inputs [get_ports {phy*_rx_valid phy*_rx_data[*] phy*_tx_ready}]
set pcs_outputs [get_ports {phy*_tx_valid phy*_tx_data[*]}]
set_input_delay {*}$core -max 356 $pcs_inputs
set_input_delay {*}$core -min 0 $pcs_inputs
set_output_delay {*}$core -max 356 $pcs_outputs
set_output_delay {*}$core -min 0 $pcs_outputs

# CLIENT BUS
set client_inputs [get_ports {cl_tx_valid[*] cl_tx_data[*]}]
set client_outputs [get_ports {cl_rx_valid[*] cl_rx_client[*] cl_rx_data[*] cl_tx_req[*] cl_tx_req_client[*]}]
set_input_delay {*}$core -max 445 $client_inputs
set_input_delay {*}$core -min 0 $client_inputs
set_output_delay {*}$core -max 445 $client_outputs
set_output_delay {*}$core -min 0 $client_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TEST
# The top's eighth chain, from scan_in[7] to scan_out[7], is made of pclk registers, so its ports count from
# pclk. Counted from clk, the chain's input reached its first register through the core's clock latency.
set core_chains {}
for {set index 0} {$index < 40} {incr index} {
  if {$index != 7} {
    lappend core_chains $index
  }
}
set test_inputs [get_ports [concat scan_en test_mode [lmap index $core_chains {format "scan_in\[%d\]" $index}]]]
set test_outputs [get_ports [lmap index $core_chains {format "scan_out\[%d\]" $index}]]
set_input_delay {*}$core -max 400 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 400 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$apb -max 400 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 400 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their reset synchronizers.
# Each is bounded by its own clock's period, and its hold check is dropped.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB AND CORE CROSSINGS
# The APB request reaches the core through a two-flop synchronizer, and the address and data that it
# qualifies are held until the acknowledge returns. Every APB-to-core path is bounded by one core period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge returns through a two-flop synchronizer on pclk, with the read data held behind it.
# Every core-to-APB path is bounded by one core period.
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
