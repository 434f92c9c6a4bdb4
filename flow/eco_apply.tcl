set results $::env(RESULTS)
read_db $results/route.odb
source flow/corners.tcl
source flow/fences.tcl
set block [ord::get_db_block]

# THRESHOLD SWAPS
set channel [open $results/eco_swaps.txt]
set swaps [split [string trim [read $channel]] \n]
close $channel
foreach line $swaps {
  lassign $line name master
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco: no instance $name or cell $master"
  }
  $inst swapMaster $cell
}
puts "eco: [llength $swaps] cells swapped on the routed database"

# SLEW BUFFERS
set channel [open $results/eco_buffers.txt]
set buffers [split [string trim [read $channel]] \n]
close $channel
if {[llength $buffers]} {
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
  global_route -start_incremental

  # Only the new buffers are legalized; every other cell stays where it was routed.
  set locked [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {set inst} else continue
  }]
  set touched {}
  foreach line $buffers {
    lassign $line name cell x y loads
    set net [get_nets $name]
    lappend touched [sta::sta_to_db_net $net]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net $net -load_pins [get_pins $loads] \
      -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net
  }

  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  join_fences
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # The router passes over the whole die three times however few nets changed. In a routed database read
  # back from disk it also finds about 270 spacing markers on M1 and M2, and reroutes some 150 untouched
  # nets to clear them, 88 of them clock nets. Eight buffers took an hour on four threads.
  detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 20 -verbose 1
  puts "eco: [llength $buffers] slew buffers placed and routed"
}
write_db $results/eco.odb
