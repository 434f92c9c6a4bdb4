# The register that the SDC's at_mean_arrival takes as the port budgets' reference, and the setup and hold
# that follow, with the SDC read before the SPEF (ORDER=sdc_first, as the flow's stages after the tree read
# them) or after it (ORDER=spef_first, as sign-off and the top's ECO read them). Run with openroad from the
# repository's root, in the flow's session of two corners:
#   ORDER=spef_first RESULTS=build/flow/flexe_shim SDC=constraints/flexe_shim_func.sdc \
#   MACROS=fakeram7_256x32 BLOCK_LIBS=build/flow/flexe_phy/flexe_phy_ss.lib SIGNAL_LAYERS=M2-M7 \
#   CLOCK_LAYERS=M4-M6 THREADS=4 openroad -no_splash -exit runs/port_reference.tcl
# It prints each clock's reference with its arrival at each corner (midway between early and late), the
# endpoints within LIST_PS of setup (15 ps unless given), and the worst setup and hold.
set results $::env(RESULTS)
set order $::env(ORDER)
if {$order ni {sdc_first spef_first}} {
  error "ORDER must be sdc_first or spef_first, not '$order'"
}
set limit [expr {[info exists ::env(LIST_PS)] ? $::env(LIST_PS) : 15.0}]
read_db $results/final.odb
source flow/corners.tcl
proc read_extraction {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::results/final.spef
  }
}
if {$order eq "spef_first"} {
  read_extraction
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_extraction
set chosen [lsort [array names ::clock_arrival::chosen]]
if {![llength $chosen]} {
  error "the SDC chose no reference register"
}
# The arrivals are read from a timed design.
sta::worst_slack_cmd max
foreach key $chosen {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock name
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    error "no arrival of $clock at $name"
  }
  puts [format "reference %s %s %s" $clock $name [join [lmap {corner time} [dict get $times $clock] {
    format "%s %.1f ps" $corner [expr {$time * 1e12}]}] ", "]]
}
set listed 0
foreach path_end [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts [format "setup %.2f ps at %s from %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]] \
    [get_full_name [get_property $path_end startpoint]]]
  incr listed
}
puts "listed $listed endpoints within $limit ps of setup"
foreach side {max min} {
  puts [format "worst %s %.2f ps" [expr {$side eq "max" ? "setup" : "hold"}] [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
