set results $::env(RESULTS)
set stage eco
read_db $results/route.odb
source flow/corners.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF. It is read before the SDC,
# as sign-off reads it, because the SDC's port budgets count from the register nearest the mean clock
# arrival that the timer holds when the SDC is read. It is read again after the SDC, whose loads do not
# reach a net's reduced model read before it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco.spef
read_spef -corner ss $results/eco.spef
read_spef -corner ff $results/eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/clock_report.tcl
read_spef -corner ss $results/eco.spef
read_spef -corner ff $results/eco.spef
report_stage "routed"

# THRESHOLD SWAPS
# The kit's three threshold flavours of a cell share one layout, so a swap changes no wire. A cell on a
# hold miss goes to RVT, the slowest flavour, where its own setup slack keeps 30 ps; a cell on a setup miss
# goes one flavour faster. A few rounds follow the paths that the swaps expose.
set hold_margin $::env(ECO_HOLD_MARGIN_PS)

proc flavour {master vt} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" swapped
  return $swapped
}

# The data path of each miss, from its endpoint back to the register, memory or partition that launches
# it: drivers only, with their own setup slack. A path launched by a partition would otherwise lead on
# into the top's clock tree, whose buffers a swap must never touch. The pins are gathered first, since asking for a slack starts a new search that
# frees the paths.
proc path_cells {kind slack_limit} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $slack_limit -group_path_count 500 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || ![$pin is_driver]} {
        continue
      }
      set master [get_property [$pin instance] ref_name]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[string match *DFF* $master] || [string match SDF* $master]
          || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [$net getSigType] eq "CLOCK"} {
        break
      }
      lappend drivers $pin
    }
  }
  set cells {}
  foreach pin [lsort -unique $drivers] {
    dict set cells [$pin instance] [get_property $pin slack_max]
  }
  return $cells
}

set swaps {}
# After replace_cell, OpenSTA kept a stale required time at one endpoint, and the next round read -1,213.8 ps
# where the path had +155 ps. The required times are found again before each round reads its worst slack.
for {set round 0} {$round < 4} {incr round} {
  sta::find_requireds
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco: round %d, hold %.1f ps, setup %.1f ps" $round $hold $setup]
  set changed 0
  if {$hold < $hold_margin} {
    dict for {inst setup_slack} [path_cells min $hold_margin] {
      set master [get_property $inst ref_name]
      set slower [flavour $master R]
      if {$slower eq $master || [string match ICG* $master] || $setup_slack < 30.0} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$slower] 0]
      lappend swaps [[sta::sta_to_db_inst $inst] getName] $slower
      incr changed
    }
  }
  if {$setup < 0.0} {
    dict for {inst setup_slack} [path_cells max 0.0] {
      set master [get_property $inst ref_name]
      set faster [expr {[string match *_R $master] ? [flavour $master L] : [flavour $master SL]}]
      if {$faster eq $master || [string match *ICG* $master]} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      lappend swaps [[sta::sta_to_db_inst $inst] getName] $faster
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
# SLEW
# A long net whose slew the global route's parasitics put under the limit can pass it once routed
# (phy-signoff-4: 11 pins at SS behind weak gates driving 68 um). Each such net's driver goes to SLVT, the
# strongest flavour of the same footprint, unless that would cost hold on the paths through it. The
# driver's own hold slack decides, not the design's worst: at the top every swap was undone because an
# unrelated endpoint already sat below the margin.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner ss
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# An unconstrained pin reads as a large slack.
proc own_hold {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

set slew_pins [slew_violators]
foreach name $slew_pins {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set faster [flavour $master SL]
    if {$faster eq $master || [string match *ICG* $master]} {
      continue
    }
    set hold_before [own_hold $driver]
    replace_cell $inst [lindex [get_lib_cells */$faster] 0]
    sta::find_requireds
    set hold_after [own_hold $driver]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend swaps [[sta::sta_to_db_inst $inst] getName] $faster
  }
}
puts "eco: [llength $slew_pins] pins over the slew limit at SS before the swaps, [llength [slew_violators]] after"

# SLEW BUFFERS
# A net with a pin still within ECO_SLEW_MARGIN of the slew limit at SS after the swaps gets a buffer
# beside its driver, and the buffer drives the long wire to the far loads. A buffer at the far end would
# not help, since the weak driver would still see the whole wire. The buffers are placed and routed in
# eco_apply.tcl.
set slew_margin $::env(ECO_SLEW_MARGIN)
set slew_buffer BUFx4f_ASAP7_75t_R
sta::redirect_string_begin
report_check_types -max_slew -max_count 1000 -scenes ss -no_line_splits
set text [sta::redirect_string_end]
set slow_nets {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+(-?[0-9.]+)} $line -> name slack] && $slack < $slew_margin} {
    set net [get_nets -of_objects [get_pins $name]]
    dict set slow_nets [get_full_name $net] $net
  }
}

# Loads further from the driver than half the furthest one move to the buffer.
set buffers {}
dict for {name net} $slow_nets {
  set db_net [sta::sta_to_db_net $net]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
    puts "eco: net $name left to the swaps, no buffer"
    continue
  }
  lassign [$driver getAvgXY] found x y
  set distances {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      lappend distances [list [$iterm getName /] [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    }
  }
  set furthest [tcl::mathfunc::max {*}[lmap load $distances {lindex $load 1}]]
  set loads [lmap load $distances {
    if {[lindex $load 1] > $furthest / 2} {lindex $load 0} else continue
  }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lappend buffers [list $name $slew_buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads]
  puts [format "eco: buffer on %s for %d of %d loads, %.1f um from the driver" $name [llength $loads] \
    [llength $distances] [expr {double($furthest) / $dbu}]]
}

puts "eco: [expr {[llength $swaps] / 2}] cells swapped"
report_stage "threshold swaps"
report_paths $results/eco.timing.txt

# The swaps are written out and made on the routed database in a session of its own (eco_apply.tcl),
# because extraction drops the router's patches from the database in memory. Written from here, the
# database lost 9,000 of them, which the kit's rules then found at V1 and M2.
set channel [open $results/eco_swaps.txt w]
foreach {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel
set channel [open $results/eco_buffers.txt w]
foreach buffer $buffers {
  puts $channel $buffer
}
close $channel
