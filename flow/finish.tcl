set results $::env(RESULTS)
set stage final
read_db $results/eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/clock_report.tcl

# FENCES
# The fences have served once the design is routed. check_placement stops with a range error where a
# design has them, so they are taken off here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# FILL
# Plain fillers only: the kit's decap cells carry M1 shapes that can break spacing to routed wires. Each
# gap takes the threshold flavour of its neighbours.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# NET NAMES
# A net that bears a port's name but no longer carries the port is renamed, since the netlist would
# otherwise drive the port from both nets. At the top, a scan output buffer took the port onto a net of
# its own and left the partition's scan output on the net that kept the port's name.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne "" && $net ne [$bterm getNet]} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_driver
  }
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef

# TIMING ON EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef

# PORT BUDGETS ON EXTRACTED WIRES
# As in the ECO, the SDC is read again once the SPEF is in, and the SPEF after it.
read_sdc $::env(SDC)
read_spef -corner ss $results/final.spef
read_spef -corner ff $results/final.spef
report_stage "final"
report_paths $results/final.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final.electrical.txt
