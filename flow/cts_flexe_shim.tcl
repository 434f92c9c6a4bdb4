# TREE SETTINGS
# The tree builder's tree is replaced below its source. Its register skew grew from 74 ps on placement
# wires to 124 ps at global route, where its branches went round the calendar memories.
set dbu [$block getDbUnitsPerMicron]
set leaf_size $::env(CTS_CLUSTER_SIZE)
set leaf_diameter [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set span [expr {round(60 * $dbu)}]                 ;# longest wire one buffer drives
# Registers that get a leaf of their own and a lead in ps. The clamp enables of PHYs 2 and 3 start paths
# through the clamps to the transmit ports and, through grp_align, to cal_switch's handshake. Balanced with
# their neighbours they came 70 ps after the register mean at SS, past the port register limit of 44.4 ps,
# and missed setup by 42 ps at the handshake. A lead of 40 ps put band_enable_q[1] 49.7 ps before the
# routed mean at SS (shim-signoff-3, against 44.4 ps); 30 ps puts them near the mean.
set launch_leads [dict create \
  {u_reset_ctrl/pcs_enable_q\[0\]_reg} 30.0 {u_reset_ctrl/pcs_enable_q\[1\]_reg} 30.0 \
  {u_reset_ctrl/band_enable_q\[0\]_reg} 30.0 {u_reset_ctrl/band_enable_q\[1\]_reg} 30.0]
set clearance [expr {round(2 * $dbu)}]

# KEEP-OUTS
# The calendar memories' keep-outs, the pair taken as one box, since the gap between them is too narrow
# for a clock wire to turn in.
set keepouts {}
foreach box [lsort -integer -index 0 [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]] {
  lassign [lindex $keepouts end] west south east north
  if {[llength $keepouts] && [lindex $box 0] - $east < 10 * $dbu && [lindex $box 1] < $north && [lindex $box 3] > $south} {
    lset keepouts end [list $west [expr {min($south, [lindex $box 1])}] [expr {max($east, [lindex $box 2])}] \
      [expr {max($north, [lindex $box 3])}]]
  } else {
    lappend keepouts $box
  }
}

# A point on a keep-out moves north of it.
proc lifted {x y} {
  foreach box $::keepouts {
    if {$x > [lindex $box 0] && $x < [lindex $box 2] && $y > [lindex $box 1] && $y < [lindex $box 3]} {
      set y [expr {[lindex $box 3] + 2 * $::clearance}]
    }
  }
  return $y
}

proc tree_insertion {lib_file type} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "timing_type : ${type}_clock_tree_path;" $text]
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || $start < 0
      || ![regexp -start $start {values\("([0-9.eE+-]+)"\)} $text -> value]} {
    error "cts: no $type clock tree path in ps in $lib_file"
  }
  return $value
}

proc new_buffer {name x y input {master BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  if {$input ne "NULL"} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round([lifted $x $y])}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match ICG* $name]}]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Items are {iterm x y}. A group is split at its median along its longer side until it has at most size
# items within diameter.
proc bisect {items size diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach box $::keepouts {
    set west [lmap item $items {if {[lindex $item 1] < [lindex $box 0]} {set item} else continue}]
    set east [lmap item $items {if {[lindex $item 1] > [lindex $box 2]} {set item} else continue}]
    if {[llength $west] && [llength $east] && [llength $west] + [llength $east] == [llength $items]
        && [tcl::mathfunc::min {*}$ys] < [lindex $box 3]} {
      return [concat [bisect $west $size $diameter] [bisect $east $size $diameter]]
    }
  }
  if {[llength $items] <= $size && max($width, $height) <= $diameter} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [bisect [lrange $sorted $half end] $size $diameter]]
}

# A buffer at the centroid of each group drives it. Returns the buffers' inputs as items.
proc drive_groups {prefix groups input} {
  set heads {}
  foreach group $groups {
    lassign [centroid $group] x y
    set name ${prefix}_[incr ::tree_count]
    set net [new_buffer $name $x $y $input]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend heads [list [[[ord::get_db_block] findInst $name] findITerm A] $x $y]
  }
  return $heads
}

# A net that carries input from a driver at x0 y0 to x y, with repeaters at most span apart on the way.
proc reach {prefix input x0 y0 x y {span ""}} {
  if {$span eq ""} {
    set span $::span
  }
  set points [list [list $x0 $y0] {*}[detour $x0 $y0 $x $y] [list $x $y]]
  set stages 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set count [expr {max(0, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($span))) - 1)}]
    if {$to ne [lindex $points end]} {
      incr count
    }
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / ($to ne [lindex $points end] ? $count : $count + 1)}]
      set input [new_buffer ${prefix}_[incr ::tree_count] [expr {$from_x + ($to_x - $from_x) * $fraction}] \
        [expr {$from_y + ($to_y - $from_y) * $fraction}] $input]
    }
    incr stages $count
  }
  return [list $input $stages]
}

# Corners north of a calendar memory that a wire from x0 y0 to x y passes on its way round. The global
# router takes a clock wire round the memory on M4 and M5 rather than over it on M6, so the tree is laid
# out the way it will be routed.
proc detour {x0 y0 x y} {
  foreach box $::keepouts {
    set west [expr {[lindex $box 0] - $::clearance}]
    set east [expr {[lindex $box 2] + $::clearance}]
    set north [expr {[lindex $box 3] + $::clearance}]
    if {min($x0, $x) < $west && max($x0, $x) > $east && max($y0, $y) < $north} {
      set corners [list [list $west $north] [list $east $north]]
      if {$x0 > $x} {
        set corners [lreverse $corners]
      }
      return $corners
    }
  }
  return {}
}

# The nets that carry input from a driver at x y to each target. Targets within span share the driver's
# net; each farther one gets a buffer beside the driver and repeaters. Returns {net stages} per target.
proc branches {prefix input x y targets {span ""}} {
  if {$span eq ""} {
    set span $::span
  }
  set result {}
  foreach target $targets {
    lassign $target target_x target_y
    if {abs($target_x - $x) + abs($target_y - $y) <= $span && [llength [detour $x $y $target_x $target_y]] == 0} {
      lappend result [list $input 0]
      continue
    }
    set branch [new_buffer ${prefix}_[incr ::tree_count] $x $y $input]
    lassign [reach $prefix $branch $x $y $target_x $target_y $span] net count
    lappend result [list $net [expr {$count + 1}]]
  }
  return $result
}

# Means and medians: items are split in two about their median, each half driven by a buffer at its
# centroid, until a driver has at most fanout items within reach. Returns the most buffers between the
# input and an item.
proc split_tree {prefix items input x y fanout diameter} {
  set groups [bisect $items $fanout $diameter]
  if {[llength $groups] == 1} {
    set depth 0
    foreach item $items target [branches $prefix $input $x $y [lmap item $items {lrange $item 1 2}]] {
      lassign $target net count
      [lindex $item 0] connect $net
      set depth [expr {max($depth, $count)}]
    }
    return $depth
  }
  set index [expr {[llength $groups] / 2}]
  set halves [list [concat {*}[lrange $groups 0 [expr {$index - 1}]]] [concat {*}[lrange $groups $index end]]]
  set centres [lmap half $halves {centroid $half}]
  set depth 0
  foreach half $halves centre $centres target [branches $prefix $input $x $y $centres] {
    lassign $centre half_x half_y
    lassign $target net count
    set buffer_net [new_buffer ${prefix}_[incr ::tree_count] $half_x $half_y $net]
    set depth [expr {max($depth, $count + 1 + [split_tree $prefix $half $buffer_net $half_x $half_y $fanout $diameter])}]
  }
  return $depth
}

# Items are grouped within diameter, each group behind a buffer at its centroid that a repeater chain of
# its own feeds from the driver, so that a far group is reached by the shortest path rather than through
# the halves of a means-and-medians tree.
proc star_tree {prefix items input x y diameter} {
  set groups [bisect $items 8 $diameter]
  if {[llength $groups] == 1} {
    foreach item $items {
      [lindex $item 0] connect $input
    }
    return
  }
  set centres [lmap group $groups {centroid $group}]
  foreach group $groups centre $centres target [branches $prefix $input $x $y $centres] {
    set net [new_buffer ${prefix}_[incr ::tree_count] {*}$centre [lindex $target 0]]
    foreach item $group {
      [lindex $item 0] connect $net
    }
  }
}

proc location_item {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

# NON-DEFAULT RULE
# The trunk and the partition taps are routed at double spacing and the layers' own width. Wide wires on
# M4 and M5 left 24 rect-only markers at their jogs after twenty router passes (shim-route-3), and the
# double width on M6 broke M6.W.3 (no even multiple of the minimum width) at two short pieces
# (shim-signoff-3).
create_ndr -name clock_trunk -width {M4 0.024 M5 0.024 M6 0.032} -spacing {M4 0.048 M5 0.048 M6 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]

# GATE CLONES
# The tree builder clones a clock gate whose sinks a long Steiner edge splits, and puts the clone with
# its enable and scan enable nets far from the enable logic. The clone's loads go back to the gate.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match clone* [$inst getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set original ""
  foreach iterm [$enable getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [string match ICG* [[$other getMaster] getName]] && ![string match clone* [$other getName]]} {
      set original $other
    }
  }
  if {$original eq ""} {
    error "cts: no original clock gate for [$inst getName]"
  }
  set gated [[$original findITerm GCLK] getNet]
  set clone_net [[$inst findITerm GCLK] getNet]
  foreach iterm [input_loads $clone_net] {
    $iterm disconnect
    $iterm connect $gated
  }
  puts "cts: clock gate clone [$inst getName] merged back into [$original getName]"
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
}

# SOURCE
# The tree's repair buffers the long net from the port to the root. The new tree starts where those
# buffers end.
set source $clock_net
while {1} {
  set loads [input_loads $source]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [string match clkbuf* [$buffer getName]]} {
    break
  }
  set source [[$buffer findITerm Y] getNet]
}

# SINKS OF EACH ROOT
# Every buffer below the source is taken out. What remains are the sinks of the ungated root and of each
# clock gate, and the gates' clock inputs.
set roots [dict create ungated {}]
set gates {}
set stale {}
set queue [lmap iterm [input_loads $source] {list ungated $iterm}]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry root iterm
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
    dict set roots $inst {}
    foreach load [input_loads [[$inst findITerm GCLK] getNet]] {
      lappend queue [list $inst $load]
    }
    if {$root eq "ungated"} {
      continue
    }
    error "cts: clock gate [$inst getName] behind another"
  } elseif {[string match BUF* $master]} {
    lappend stale $inst
    foreach load [input_loads [output_net $inst]] {
      lappend queue [list $root $load]
    }
  } else {
    dict lappend roots $root $iterm
  }
}
foreach inst $stale {
  set net [output_net $inst]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
}
dict for {root iterms} $roots {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "cts: [llength $stale] buffers of the tree builder removed, [llength $gates] clock gates"

# LEAVES
# Each memory clock pin, and each register with a lead of its own, gets a leaf of its own.
set ::tree_count 0
set heads {}
set memory_items {}
set register_items {}
foreach iterm [dict get $roots ungated] {
  if {[string match fake* [[[$iterm getInst] getMaster] getName]] || [dict exists $launch_leads [[$iterm getInst] getName]]} {
    lappend memory_items [list $iterm {*}[pin_center $iterm]]
  } else {
    lappend register_items [location_item $iterm]
  }
}
foreach item $memory_items {
  lappend heads {*}[drive_groups clkbuf_memory [list [list $item]] NULL]
}
lappend heads {*}[drive_groups clkbuf_leaf [bisect $register_items $leaf_size $leaf_diameter] NULL]

# GATED BRANCHES
# A buffer beside each gate drives its leaves, in groups that each have a repeater chain of their own.
foreach gate $gates {
  set items [lmap iterm [dict get $roots $gate] {location_item $iterm}]
  set leaves [drive_groups clkbuf_gated [bisect $items $leaf_size $leaf_diameter] NULL]
  lassign [$gate getLocation] x y
  set name clkbuf_gate_[incr ::tree_count]
  set net [new_buffer $name $x $y [[$gate findITerm GCLK] getNet]]
  [$block findInst $name] setLocation $x $y
  star_tree clkbuf_gated $leaves $net $x $y [expr {round(40 * $dbu)}]
}

# APB CLOCK
# The APB registers get leaves of the same size, driven from a buffer beside the tree builder's root
# through a means-and-medians tree. Its own leaves reached 71 ps of clock pin slew at TT.
set apb_source [$block findNet pclk]
while {1} {
  set loads [input_loads $apb_source]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [string match clkbuf* [$buffer getName]]} {
    break
  }
  set apb_source [[$buffer findITerm Y] getNet]
}
set apb_items {}
set apb_stale {}
set queue [input_loads $apb_source]
while {[llength $queue]} {
  set queue [lassign $queue iterm]
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend apb_stale $inst
    lappend queue {*}[input_loads [output_net $inst]]
  } else {
    lappend apb_items [location_item $iterm]
  }
}
foreach inst $apb_stale {
  set net [output_net $inst]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach item $apb_items {
  [lindex $item 0] disconnect
}
set apb_driver [lindex [lmap iterm [$apb_source getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
if {$apb_driver eq ""} {
  set box [[lindex [$apb_source getBTerms] 0] getBBox]
  set apb_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set apb_y [expr {([$box yMin] + [$box yMax]) / 2}]
} else {
  lassign [[$apb_driver getInst] getLocation] apb_x apb_y
}
set apb_leaves [drive_groups clkbuf_apb [bisect $apb_items $leaf_size $leaf_diameter] NULL]
lassign [centroid $apb_leaves] x y
set apb_input [lindex [reach clkbuf_apb $apb_source $apb_x $apb_y $x $y] 0]
set apb_root [new_buffer clkbuf_apb_[incr ::tree_count] $x $y $apb_input]
split_tree clkbuf_apb $apb_leaves $apb_root $x $y 8 [expr {round(40 * $dbu)}]
puts "cts: APB clock rebuilt, [llength $apb_stale] buffers replaced by [llength $apb_leaves] leaves"

# BAND TREE
# A binary tree along the band splits it into 16 regions of about 28 um. Its nodes stand on the band's
# middle line, lifted north of the calendar memories where they would fall on them. In each region a tap
# on either side of the middle line drives the leaves of that side.
set partition_cells [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "flexe_phy"} {set inst} else continue
}]
set core [$block getCoreArea]
set band_bottom [tcl::mathfunc::max {*}[lmap inst $partition_cells {[$inst getBBox] yMax}]]
set band_middle [expr {($band_bottom + [$core yMax]) / 2}]

set level_nets {}
proc band_node {level x0 x1 input} {
  set x [expr {($x0 + $x1) / 2.0}]
  set y [lifted $x $::band_middle]
  set net [new_buffer clkbuf_band_${level}_[incr ::tree_count] $x $y $input]
  dict lappend ::level_nets $level [list $x0 $x1 $net $x $y]
  if {$level == 4} {
    return
  }
  set middle [expr {($x0 + $x1) / 2.0}]
  set children [list [list $x0 $middle] [list $middle $x1]]
  set centres [lmap child $children {
    set child_x [expr {([lindex $child 0] + [lindex $child 1]) / 2.0}]
    list $child_x [lifted $child_x $::band_middle]
  }]
  foreach child $children target [branches clkbuf_band_$level $net $x $y $centres $::span] {
    band_node [expr {$level + 1}] {*}$child [lindex $target 0]
  }
}
set source_driver [lindex [lmap iterm [$source getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
lassign [[$source_driver getInst] getLocation] source_x source_y
set register_root [new_buffer clkbuf_registers $source_x $source_y $source]
set register_side [[$block findInst clkbuf_registers] findITerm A]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set root_y [lifted $root_x $band_middle]
set band_input [lindex [reach clkbuf_band_source $register_root $source_x $source_y $root_x $root_y $span] 0]
band_node 0 [$core xMin] [$core xMax] $band_input
set band_root [lindex [dict get $level_nets 0] 0 2]

# Taps
set taps 0
foreach entry [dict get $level_nets 4] {
  lassign $entry x0 x1 net node_x node_y
  set targets {}
  set groups {}
  foreach side {south north} {
    set items {}
    foreach item $heads {
      set x [lindex $item 1]
      set y [lindex $item 2]
      if {$x >= $x0 && ($x < $x1 || $x1 >= [$core xMax]) && (($y < $band_middle) == ($side eq "south"))} {
        lappend items $item
      }
    }
    if {[llength $items]} {
      lappend groups $items
      lappend targets [centroid $items]
    }
  }
  foreach items $groups target $targets branch [branches clkbuf_tap $net $node_x $node_y $targets] {
    lassign $target x y
    set tap [new_buffer clkbuf_tap_[incr ::tree_count] $x $y [lindex $branch 0]]
    split_tree clkbuf_tap $items $tap $x $y 20 [expr {round(60 * $dbu)}]
    incr taps
  }
}

# Gates
# A gate is clocked from the node of the band tree two levels above the taps whose region holds it, so
# that its registers share most of the tree with their ungated neighbours and lose little to
# reconvergence pessimism. Clocked from the tree's root instead, each scan hop between a gated and an
# ungated register needed about 40 ps of hold buffers at SS.
proc node_at {level x} {
  foreach entry [dict get $::level_nets $level] {
    lassign $entry x0 x1 net node_x node_y
    if {$x >= $x0 && $x < $x1} {
      break
    }
  }
  return [list $net $node_x $node_y]
}

proc clock_gate {gate level} {
  lassign [$gate getLocation] x y
  if {$level < 0} {
    lassign [list $::register_root $::source_x $::source_y] net node_x node_y
  } else {
    lassign [node_at $level $x] net node_x node_y
  }
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  if {$old ne "NULL"} {
    $clock_pin disconnect
    drop_chain $old
  }
  $clock_pin connect [lindex [branches clkbuf_gates $net $node_x $node_y [list [list $x $y]]] 0 0]
  dict set ::gate_level $gate $level
}

# A repeater chain left without loads is taken out back to its branch point.
proc drop_chain {net} {
  while {[llength [input_loads $net]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_gates* [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set gate_level {}
foreach gate $gates {
  clock_gate $gate 2
}
puts "cts: band tree of [dict size $level_nets] levels, $taps taps, [llength $heads] register leaves and memory buffers, [llength $gates] clock gates"
detailed_placement

# PARTITION TRUNK
# The partitions' own trees add their insertion delay (the clock tree path of their timing models)
# behind their clock pins. A trunk buffer at the middle of the pins drives one branch buffer between each
# pair of partitions, which drives a buffer at each of their two pins.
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
# The trunk runs along the foot of the band, under the calendar memories, where M4 is free.
set memory_keepouts $keepouts
set keepouts {}
set trunk_input [lindex [reach clkbuf_partition $source $source_x $source_y $trunk_x $trunk_y $span] 0]
set trunk [new_buffer clkbuf_partition_trunk $trunk_x $trunk_y $trunk_input]
set partition_side [lindex [lmap iterm [input_loads $source] {if {[string match clkbuf_partition* [[$iterm getInst] getName]]} {set iterm} else continue}] 0]
set pairs {}
foreach {west east} $ordered {
  lassign [pin_center $west] west_x west_y
  lassign [pin_center $east] east_x east_y
  lappend pairs [list [expr {($west_x + $east_x) / 2}] [expr {max($west_y, $east_y)}] $west $east]
}
foreach pair $pairs target [branches clkbuf_partition $trunk $trunk_x $trunk_y [lmap pair $pairs {lrange $pair 0 1}] $span] {
  lassign $pair x y west east
  set branch [new_buffer clkbuf_partition_[incr ::tree_count] $x $y [lindex $target 0]]
  set pins [list $west $east]
  set centres [lmap iterm $pins {pin_center $iterm}]
  foreach iterm $pins centre $centres net [branches clkbuf_partition $branch $x $y $centres $span] {
    $iterm connect [new_buffer clkbuf_partition_[incr ::tree_count] {*}$centre [lindex $net 0]]
  }
}
set keepouts $memory_keepouts
foreach inst [$block getInsts] {
  if {[string match clkbuf_partition* [$inst getName]]} {
    [output_net $inst] setNonDefaultRule $trunk_rule
  }
}
detailed_placement

# BALANCE
# Below the register root, each branch that reaches its registers earlier than the latest branch of the
# same driver gets BUFx4 stages in front of it.
# Registers that capture an input port are balanced with the rest. Led by 25 ps to meet the ports' hold
# budget, they read 54 ps of port register skew at SS against 44.4 ps (shim-route-3-checks), since the
# partitions' port registers come late there; their hold is repaired on the input paths instead.
proc sink_latency {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  if {$pin eq ""} {
    return ""
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk ss]} {
    return ""
  }
  set latency [sta::time_sta_ui [dict get $arrivals clk ss]]
  set name [[$iterm getInst] getName]
  if {[dict exists $::launch_leads $name]} {
    set latency [expr {$latency + [dict get $::launch_leads $name]}]
  }
  return $latency
}

proc plan_pads {net tolerance step cap} {
  set children {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[clock_cell $inst]} {
      set latency [plan_pads [output_net $inst] $tolerance $step $cap]
      set cell 1
    } else {
      set latency [sink_latency $iterm]
      set cell 0
    }
    if {$latency ne ""} {
      lappend children [list $iterm $latency $cell]
    }
  }
  if {[llength $children] == 0} {
    return ""
  }
  set target [expr {min($cap, [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]])}]
  foreach child $children {
    lassign $child iterm latency cell
    set count [expr {int(($target - $latency) / $step + 0.4)}]
    if {$cell && $target - $latency > $tolerance && $count > 0} {
      lappend ::pads [list $iterm $count]
    }
  }
  return $target
}

proc insert_pads {iterm count} {
  set net [$iterm getNet]
  $iterm disconnect
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set net [new_buffer clkbuf_pad_[incr ::tree_count] $x $y $net BUFx4_ASAP7_75t_L]
  }
  $iterm connect $net
}

# A gate whose farthest register comes after the latest ungated one moves a level up the band tree, and
# from its root to the register root, through repeaters of its own.
proc sinks_below {net {through_gates 1}} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && !$through_gates} {
      continue
    }
    if {[clock_cell $inst]} {
      lappend found {*}[sinks_below [output_net $inst] $through_gates]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc latest {iterms} {
  set latest ""
  foreach iterm $iterms {
    set latency [sink_latency $iterm]
    if {$latency ne "" && ($latest eq "" || $latency > $latest)} {
      set latest $latency
    }
  }
  return $latest
}

for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ungated_latest [latest [sinks_below $band_root 0]]
  set moved 0
  foreach gate $gates {
    set level [dict get $gate_level $gate]
    if {$level >= 0 && [latest [sinks_below [[$gate findITerm GCLK] getNet]]] > $ungated_latest + 12.0} {
      clock_gate $gate [expr {$level - 1}]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
set levels {}
dict for {gate level} $gate_level {
  dict incr levels $level
}
puts "cts: clock gates by band tree level (-1 the register root): $levels"
foreach inst [$block getInsts] {
  if {[string match clkbuf_band* [$inst getName]] || [string match clkbuf_gates* [$inst getName]]} {
    [output_net $inst] setNonDefaultRule $trunk_rule
  }
}
detailed_placement

# The first round is judged on placement wires, the next two on global routes, since the router takes
# clock wires round the calendar memories and leaves on M2 and M3, which the placement estimate does not
# see. Branches later than nearly every register, the far sinks of the spread gates, are left late
# rather than delay the whole tree.
proc measure {routed} {
  if {$routed} {
    global_route
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
}

proc latest_bulk {} {
  set times [lsort -real [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    sta::time_sta_ui [dict get $corners ss]
  }]]
  return [list [lindex $times 0] [lindex $times [expr {[llength $times] * 97 / 100}]]]
}

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
foreach routed {0 1 1} {
  measure $routed
  lassign [latest_bulk] earliest bulk
  set ::pads {}
  set latest [plan_pads $register_root 10.0 25.0 [expr {$bulk + 8.0}]]
  foreach pad $::pads {
    insert_pads {*}$pad
  }
  puts [format "cts: balance on %s, registers from %.1f ps, 97%% by %.1f ps, %d branches padded with %d stages" \
    [expr {$routed ? "global routes" : "placement"}] $earliest $bulk [llength $::pads] \
    [tcl::mathop::+ 0 {*}[lmap pad $::pads {lindex $pad 1}]]]
  detailed_placement
}

# PARTITIONS AGAINST REGISTERS
# A stage goes in ahead of whichever side is early, the register tree or the trunk, until the two sides'
# differences at SS and FF add up to less than half a stage. The partitions' registers count at the end of
# their timing model's clock tree paths (232.5 ps at SS and 146.8 ps at FF in phy-route-4's views), since
# the partition's sign-off put its port registers at a mean of 250.5 and 142.9 ps. Counted at the middle
# (206.1 ps at SS), they came about 40 ps later at SS than the balance assumed, and with the crossbar's
# input registers led by 25 ps the port register skew read 54.0 ps there (shim-route-3-checks).
proc register_arrival {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc pin_arrival {iterm corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin [$iterm getName /]] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
}

proc partition_arrival {pins insertion corner} {
  set arrival 0.0
  foreach iterm $pins {
    set arrival [expr {$arrival + [pin_arrival $iterm $corner] + $insertion}]
  }
  return [expr {$arrival / [llength $pins]}]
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

proc report_balance {label} {
  foreach corner {ss ff} {
    puts [format "cts: %s at %s, partition registers at %.1f ps (%.1f ps insertion), top registers at %.1f ps" \
      $label [string toupper $corner] [partition_arrival $::partition_pins [dict get $::insertion $corner] $corner] \
      [dict get $::insertion $corner] [register_arrival $corner]]
  }
}

set insertion {}
foreach corner {ss ff} {
  set block_lib [string map [list _ss.lib _$corner.lib] [lindex $::env(BLOCK_LIBS) 0]]
  dict set insertion $corner [tree_insertion $block_lib max]
}
proc imbalance {} {
  set total 0.0
  foreach corner {ss ff} {
    set partitions [partition_arrival $::partition_pins [dict get $::insertion $corner] $corner]
    set total [expr {$total + [register_arrival $corner] - $partitions}]
  }
  return $total
}

measure 1
report_balance "before the delay stages"
set difference [imbalance]
set stages 0
while {abs($difference) > 25.0 && $stages < 12} {
  if {$difference < 0.0} {
    set register_side [delay_stage clkbuf_delay_$stages $source_x $source_y $source [list $register_side]]
  } else {
    set partition_side [delay_stage clkbuf_delay_$stages $source_x $source_y $source [list $partition_side]]
  }
  incr stages
  measure 1
  set difference [imbalance]
}
report_balance "after $stages delay stages"

# CLAMP ENABLE TREES
# Placement's repair buffered each PCS clamp enable as a chain of six BUFx6 in series, each driving 19
# clamps and the next, 160 ps in all, and left phy3_tx_data at -83 ps after the tree. Each net is
# rebuilt as a BUFx12 beside its pass gate in the band, a BUFx12 in the strip at the clamps' centroid,
# and a BUFx6 at the centroid of every group of 19 clamps.
foreach index {2 3} {
  set net [$block findNet u_clamp$index/pass_pcs]
  if {$net eq "NULL"} {
    error "cts: u_clamp$index/pass_pcs not found"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [input_loads $current] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set strip_group [[[lindex $loads 0] getInst] getGroup]
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  set items [lmap iterm $loads {list $iterm {*}[pin_center $iterm]}]
  lassign [centroid $items] strip_x strip_y
  lassign [$gate getLocation] gate_x gate_y
  set stages {}
  foreach {name master x y} [list clamp${index}_enable_band BUFx12f_ASAP7_75t_R $gate_x $gate_y \
      clamp${index}_enable_strip BUFx12f_ASAP7_75t_R $strip_x $strip_y] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend stages $buffer
  }
  $strip_group addInst [lindex $stages 1]
  set count 0
  foreach group [bisect $items 19 [expr {round(1000 * $dbu)}]] {
    lassign [centroid $group] x y
    set name clamp${index}_enable_leaf_[incr count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    $strip_group addInst $buffer
    foreach item $group {
      [lindex $item 0] connect $leaf
    }
  }
  puts "cts: u_clamp$index/pass_pcs rebuilt for [llength $loads] clamps, $count leaves, [llength $buffers] buffers removed"
}
global_connect

# FENCES OF REPAIR BUFFERS
# A hold buffer between a strip buffer and its partition pin joined no fence, because the partition
# counts as a neighbour outside every fence, and was legalized in the band: phy2_rx_data[71] then ran
# 175 um north and back and missed setup by 37 ps. At the top a partition is left out of the count.
rename join_fences join_fences_shared
proc join_fences {} {
  join_fences_shared
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set groups {}
    set anchor ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
          continue
        }
        set group [$neighbour getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$group ne "NULL"} {
          set anchor $neighbour
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
      [$anchor getGroup] addInst $inst
      $inst setLocation {*}[$anchor getLocation]
      incr joined
    }
  }
  puts "cts: $joined repair buffers beside a partition pin joined their strip"
}

# PARTITION PINS IN THE STRIP
# A partition pin that its strip buffer or clamp drives, or that drives one, is a short net straight above
# it. Repair at global route put slew buffers on those nets that joined no fence and were legalized in the
# band (phy2_rx_data at -196 ps in shim-route-5's first global route), so the nets are left untouched.
# Hold buffers go between the port and its strip buffer instead.
set kept 0
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_phy$index] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [lmap other [$net getITerms] {if {$other ne $iterm} {set other} else continue}]
    if {[llength $others] != 1} {
      continue
    }
    set cell [[lindex $others 0] getInst]
    set group [$cell getGroup]
    if {$group ne "NULL" && [$group getName] eq "strip_phy$index"} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept nets between a partition pin and its strip cell left untouched by repair"

# HOLD CELLS
# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the pattern that keeps the weak xp cells out of
# repair (flow/corners.tcl). At 1.5 fF and 20 ps of input slew a BUFx2 delays 30 ps at SS and 17 ps at FF,
# and HB4xp67 89 and 45 ps for 1.4 times the area. The tree stage mends most of the top's hold, above all
# on paths from input ports, whose budget starts at the mean clock arrival and needs about 56 ps each at
# SS: shim-route-8 put 2,824 BUFx2 there. The RVT hold buffers are allowed for this stage's repair,
# which takes the one with the most delay for its area. Global route and the ECO keep BUFx2 for the
# smaller amounts that they add.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R \
  */HB4xp67_ASAP7_75t_R}]
puts "cts: the kit's RVT hold buffers allowed for the tree stage's repair"
