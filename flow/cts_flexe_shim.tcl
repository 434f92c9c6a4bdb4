# PARTITION TRUNK
# The partitions' own trees add their insertion delay (the clock tree path of their timing models)
# behind their clock pins. The trunk reaches the pins as early as it can: a buffer beside the tree's
# root drives one branch buffer between each pair of partitions, which drives a buffer at each of their
# two pins. Driven straight from the branch, 57 um away, a partition's clock pin read 111 ps of slew at
# global route. The register tree is then delayed at its root by BUFx12 stages until its mean arrival
# at SS meets that of the partitions' registers.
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
  $west connect [new_buffer clkbuf_partition_${pair}_west $west_x $west_y $branch]
  $east connect [new_buffer clkbuf_partition_${pair}_east $east_x $east_y $branch]
  incr pair
}
detailed_placement

# LEAVES ACROSS THE CALENDAR MEMORIES
# The global router keeps only the nets above the leaves on the clock layers, so a leaf routes on M2 and
# M3, and one whose sinks lay on both sides of the memories went round them (207 ps of slew). The sinks
# across the memories from their leaf buffer get a buffer of their own on that side, fed from the leaf
# buffer's input, whose net crosses over the memories on the clock layers.
set memories [lmap inst [$block getInsts] {if {[string match fake* [[$inst getMaster] getName]]} {set inst} else continue}]
if {[llength $memories]} {
  set west [tcl::mathfunc::min {*}[lmap inst $memories {[$inst getBBox] xMin}]]
  set east [tcl::mathfunc::max {*}[lmap inst $memories {[$inst getBBox] xMax}]]
  set south [tcl::mathfunc::min {*}[lmap inst $memories {[$inst getBBox] yMin}]]
  set north [tcl::mathfunc::max {*}[lmap inst $memories {[$inst getBBox] yMax}]]
  set middle [expr {($west + $east) / 2}]
  set split 0
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf* [$leaf getName]]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set across {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {($x < $middle) != ($leaf_x < $middle) && max($y, $leaf_y) > $south && min($y, $leaf_y) < $north} {
        lappend across $iterm
      }
    }
    if {[llength $across] == 0} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $across {lindex [[$iterm getInst] getLocation] 0}]] / [llength $across]}]
    set y [expr {[tcl::mathop::+ {*}[lmap iterm $across {lindex [[$iterm getInst] getLocation] 1}]] / [llength $across]}]
    foreach iterm $across {
      $iterm disconnect
    }
    set net [new_buffer clkbuf_across_$split $x $y [[$leaf findITerm A] getNet]]
    foreach iterm $across {
      $iterm connect $net
    }
    incr split
  }
  detailed_placement
  puts "cts: $split leaves split at the calendar memories"
}

# The tree builder left leaves of the top whose sinks lie 150 um apart, at 130 ps of slew. Their wires
# are buffered like the port's before the two sides are balanced. Buffered after it, at 40 um, they
# moved the registers' mean arrival by 93 ps.
repair_clock_nets -max_wire_length 60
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

