set results $::env(RESULTS)
set stage route
read_db $results/global_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/clock_report.tcl

proc wire_length {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr total [$wire getLength]
    }
  }
  return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $results/route_drc.rpt]} {
  set report [open $results/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts [format "route: %d DRC violations, %.0f um of wire" $violations [wire_length]]

# ANTENNAS
# The kit defines no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $results/route_antennas.rpt
write_db $results/route.odb
