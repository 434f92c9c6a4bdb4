set results $::env(RESULTS)
set stage global_route
read_db $results/cts.odb
source flow/corners.tcl
source flow/fences.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/clock_report.tcl
set_dont_use [get_lib_cells $dont_use]

# GLOBAL ROUTE
# At an adjustment of 0.3 the route used 22% of the resources and overflowed nowhere. The kit's usual 0.5
# left overflow around the memories' pins after 100 extra iterations.
pin_access
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -congestion_report_file $results/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing

# PORT BUDGETS ON ROUTED WIRES
# The SDC's port budgets count from the register that at_mean_arrival finds nearest the mean clock
# arrival, from the arrivals that the timer holds when the SDC is read, so it is read again on the global
# route's wires, and the wires are estimated again for the loads that it sets.
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_stage "global route"

# REPAIR ON ROUTED WIRES
# Slew, setup and hold are repaired on the global route's parasitics, and the design is then routed again
# from the start. The incremental router stopped with GRT-0228 (an edge usage of 65,530) in both levels,
# once in hold repair and once when it closed after setup repair alone. Hold keeps a margin for extraction
# and for flat timing at the top, which reads a block's hold a few ps worse.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_connect
join_fences
detailed_placement
global_route -congestion_report_file $results/global_route_repair_congestion.rpt
estimate_parasitics -global_routing

# SLEW ON THE NEW ROUTE
# A level may repair slew again on each new route (the top's long band nets). Rebuffering is blind to
# timing: at the top it put a partition's ready pin behind six repeaters of a band net (-309 ps), so
# setup and hold are repaired again after it.
for {set pass 0} {$pass < $::env(SLEW_PASSES)} {incr pass} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
  global_connect
  join_fences
  detailed_placement
  global_route -congestion_report_file $results/global_route_repair_congestion.rpt
  estimate_parasitics -global_routing
}
report_stage "global route repair"
report_paths $results/global_route.timing.txt
write_db $results/global_route.odb
