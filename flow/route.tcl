set results $::env(RESULTS)
set stage route
read_db $results/global_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# DETAILED ROUTE
# The run ends after 20 passes. The partition's last markers sat between abutting memories from the
# 15th pass on, and the remaining 49 passes took 40 minutes without moving them.
detailed_route -output_drc $results/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
write_db $results/route.odb

# ANTENNAS
# The kit defines no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $results/route_antennas.rpt
