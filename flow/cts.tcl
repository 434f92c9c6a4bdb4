set results $::env(RESULTS)
set stage cts
read_db $results/place.odb
source flow/corners.tcl
source flow/fences.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]

set clock_net [$block findNet clk]

# MEMORY CLOCK PINS
# The tree builder puts every memory on a macro tree of its own, which clocks them well ahead of their
# registers. The memory clock pins are taken off the clock before the tree, and after it each memory gets a
# buffer of its own beside the nearest register leaf, fed from the same branch.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off clk"

# PARTITION CLOCK PINS
# The partitions are clocked by a trunk of their own, built after the tree, so that the tree builder
# neither balances them as macros nor delays the register tree behind them.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] eq $clock_net} {
      lappend partition_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $partition_pins] partition clock pins taken off clk"

# CLOCK TREE
# BUFx12 LVT throughout: the strongest buffer keeps the levels few and the insertion short on M5.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels -repair_clock_nets -dont_use_dummy_load

# MEMORY CLOCK PINS ON THE REGISTER TREE
# Each memory gets a BUFx12 of its own beside the nearest register leaf buffer, driven from the same
# branch, so it is clocked at the leaf's level. Hung on the leaf itself, a pair of register files put
# 100 fF on one buffer and came 50 ps later than its flops.
proc gated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && ![gated $net]} {
    lappend leaves $inst
  }
}
puts "cts: [llength $leaves] ungated register leaves"

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memory_buffers {}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  if {[dict exists $memory_buffers [$memory getName]]} {
    $iterm connect [dict get $memory_buffers [$memory getName]]
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set index [dict size $memory_buffers]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  dict set memory_buffers [$memory getName] $net
  puts [format "cts: %s clocked by %s beside %s, %.1f um from its pin" [$memory getName] [$buffer getName] \
    [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# LEVEL'S OWN TRUNK
# The top clocks its partitions by a trunk of its own, built after the tree.
if {[llength $partition_pins]} {
  source flow/cts_$::env(DESIGN).tcl
}

# LEGALIZATION OF THE TREE
detailed_placement
estimate_parasitics -placement

# PORT BUDGETS AT THE MEAN CLOCK ARRIVAL
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
source flow/clock_report.tcl
report_stage "tree"
report_paths $results/cts_tree.timing.txt

# TIMING REPAIR AT SS AND FF
# Hold keeps the level's margin for extraction and for flat timing at the top, as at global route.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
global_connect
join_fences
detailed_placement
estimate_parasitics -placement
report_stage "repair"
report_paths $results/cts.timing.txt
write_db $results/cts.odb
