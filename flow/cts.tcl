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
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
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

# PARTITION TRUNK
# The partitions' own trees add their insertion delay (the clock tree path of their timing models)
# behind their clock pins. The trunk reaches the pins as early as it can: a buffer beside the tree's
# root drives one branch buffer between each pair of partitions, which drives their two pins. The
# register tree is then delayed at its root by BUFx12 stages until its mean arrival at SS meets that of
# the partitions' registers.
proc tree_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || $start < 0
      || ![regexp -start $start {values\("([0-9.eE+-]+)"\)} $text -> value]} {
    error "cts: no clock tree path in ps in $lib_file"
  }
  return $value
}

proc new_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_arrival {} {
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [sta::time_sta_ui [dict get $corners ss]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$iterm getName /]] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk ss]]
}

proc partition_arrival {pins insertion} {
  estimate_parasitics -placement
  set arrival 0.0
  foreach iterm $pins {
    set arrival [expr {max($arrival, [pin_arrival $iterm] + $insertion)}]
  }
  return $arrival
}

# A stage is a BUFx12 fed from the tree's source net that takes over the loads of one side.
proc delay_stage {name x y source loads} {
  foreach iterm $loads {
    $iterm disconnect
  }
  set net [new_buffer $name $x $y $source]
  foreach iterm $loads {
    $iterm connect $net
  }
  detailed_placement
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

if {[llength $partition_pins]} {
  set insertion [tree_insertion [lindex $::env(BLOCK_LIBS) 0]]

  # The tree's repair buffers the long net from the port to the root. The trunk and the stages start
  # where those buffers end, beside the tree's roots.
  set source $clock_net
  while {1} {
    set loads [lmap iterm [$source getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [string match clkbuf* [$buffer getName]]} {
      break
    }
    set source [[$buffer findITerm Y] getNet]
  }
  set register_side {}
  set root_x 0
  set root_y 0
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      lappend register_side $iterm
      lassign [[$iterm getInst] getLocation] root_x root_y
    }
  }
  set ordered [lsort -command {apply {{a b} {expr {[lindex [pin_center $a] 0] - [lindex [pin_center $b] 0]}}}} \
    $partition_pins]
  set trunk_x 0
  set trunk_y 0
  foreach iterm $ordered {
    lassign [pin_center $iterm] x y
    incr trunk_x $x
    set trunk_y [expr {max($trunk_y, $y)}]
  }
  set trunk_x [expr {$trunk_x / [llength $ordered]}]
  set trunk [new_buffer clkbuf_partition_trunk $trunk_x $trunk_y $source]
  set partition_side [[$block findInst clkbuf_partition_trunk] findITerm A]
  set pair 0
  foreach {west east} $ordered {
    lassign [pin_center $west] west_x west_y
    lassign [pin_center $east] east_x east_y
    set branch [new_buffer clkbuf_partition_$pair [expr {($west_x + $east_x) / 2}] [expr {max($west_y, $east_y)}] \
      $trunk]
    $west connect $branch
    $east connect $branch
    incr pair
  }
  detailed_placement

  # A stage goes in ahead of whichever side is early, the register tree or the trunk, until the two meet
  # within half a stage.
  set partitions [partition_arrival $partition_pins $insertion]
  set registers [register_arrival]
  puts [format "cts: partition registers at %.1f ps (%.1f ps insertion), top registers at %.1f ps" \
    $partitions $insertion $registers]
  set stages 0
  while {abs($registers - $partitions) > 12.0 && $stages < 12} {
    if {$registers < $partitions} {
      set register_side [list [delay_stage clkbuf_delay_$stages $root_x $root_y $source $register_side]]
    } else {
      set partition_side [delay_stage clkbuf_delay_$stages $trunk_x $trunk_y $source [list $partition_side]]
    }
    incr stages
    set partitions [partition_arrival $partition_pins $insertion]
    set registers [register_arrival]
  }
  puts [format "cts: %d delay stages, partition registers at %.1f ps, top registers at %.1f ps" $stages \
    $partitions $registers]

  # The tree builder left leaves of the top whose sinks lie 150 um apart, at 130 ps of slew. Their wires
  # are buffered like the port's.
  repair_clock_nets -max_wire_length 60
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
# Hold keeps 6 ps in hand, since a block's hold read 4 to 6 ps worse in flat timing at the top.
repair_timing -setup -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 6
global_connect
join_fences
detailed_placement
estimate_parasitics -placement
report_stage "repair"
report_paths $results/cts.timing.txt
write_db $results/cts.odb
