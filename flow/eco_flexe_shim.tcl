# TOP ECO
# Runs on the top's routed database after eco_apply.tcl's threshold swaps, in a session of its own. It
# mends what the swaps leave, each by a cell beside the pin that misses:
# - a net with a pin over its slew limit at SS or FF gets a buffer beside its driver for the far loads,
#   as in eco.tcl, which the top cannot use: eco_apply.tcl legalizes with the fences in place, and
#   check_placement then stops with a range error (shim-route-5);
# - a register that misses setup while the paths that it launches and the hold checks at its inputs
#   have room gets its clock pin delayed by buffer stages (shim-route-6: -31.7 ps at SS at cal_switch's
#   handshake copies, whose leaf the routed tree clocks 59 ps before the port registers' mean);
# - each short buffer on the worst path into a partition input that misses setup, where it drives a long
#   span, takes a stronger size (shim-route-17: -3.3 ps at u_phy3/oh_spacing[3]);
# - then a register or partition input that misses hold gets delay buffers in front of it (shim-route-6:
#   -13.5 ps at FF at the transmit crossbar's return-client registers, whose gated branch the swaps
#   cannot reach), the scan inputs behind the delayed clock pins among them.
# The edits are written to eco_top.txt. Only the new cells are legalized and only the touched nets are
# routed again.
set results $::env(RESULTS)
read_db $results/eco.odb
source flow/corners.tcl
# PARASITICS BEFORE CONSTRAINTS
# The swaps change no wire, so eco.tcl's extraction of the routed database still holds. It is read before
# the SDC: the SDC's port budgets count from the register that at_mean_arrival finds nearest the mean clock
# arrival when the SDC is read, and sign-off reads its SPEF first. Read the other way round, the timer held
# a tree without wires and picked u_xbar_rx/cl_rx_valid[7]_reg, 12.6 ps below the SS mean with wires,
# where sign-off picked a register at the mean: this session read +13.5 ps at u_phy1/scan_in[0] where
# shim-signoff-8 read -2.0 ps (shim-route-13), and the same session with its SPEF first read -1.75 ps.
# The SPEF is read again after the SDC, whose loads do not reach a net's reduced model read before it.
read_spef -corner ss $results/eco.spef
read_spef -corner ff $results/eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/clock_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef -corner ss $results/eco.spef
read_spef -corner ff $results/eco.spef
report_stage "before the top ECO"

# MARGINS
# Sign-off read setup 11 ps below the flow's final report on shim-route-5 and hold equal to it.
set setup_margin 15.0
set hold_margin 4.0
# A partition input's hold is read on the partition's timing model. With the partition's derates folded
# into its check arcs (flow/model_derates.tcl), a trial model read hold at FF from 2.1 ps more doubtful to
# 2.3 ps more hopeful than the partition's gates (runs/model_hold.tcl on shim-route-10 and shim-route-11,
# runs/shim_route_12.rst), so those pins get that much more than the others.
set partition_hold_margin 6.5
# A hold buffer's delay, taken low at FF for what it gains and high at SS for what it costs, in ps.
set hold_stage_ff 9.0
set hold_stage_ss 30.0
set max_stages 3
set max_hold_stages 6
# The slew buffers and their repeaters take the fastest flavour: those beside partition inputs sit on
# paths that this session reads hopeful, their new wires unextracted. On shim-route-17 the final report
# read +4.6 ps at u_phy1/scan_in[4] through two BUFx6f_ASAP7_75t_L where this session read 109.5 ps, and
# +17.7 ps with both in the SL flavour.
set slew_buffer BUFx6f_ASAP7_75t_SL
set hold_buffer BUFx2_ASAP7_75t_R
set skew_buffer BUFx4_ASAP7_75t_L

# FENCES
# The fences have served once the design is routed (finish.tcl takes them off too); legalizing the new
# cells with them in place stops check_placement with a range error.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)
global_route -start_incremental
set locked [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {set inst} else continue
}]
set touched {}
set edits {}
set count 0

proc location {inst} {
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc slack_of {pins kind} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Each buffer goes in front of the given loads of a net, beside the cell at location.
proc buffer_loads {kind cell net loads location} {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isDoNotTouch]} {
    $db_net setDoNotTouch 0
  }
  lappend ::touched $db_net
  set name eco_${kind}_[incr ::count]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -net $net -load_pins $loads \
    -location $location -buffer_name $name -net_name ${name}_net
  # The names given are prefixes, to which insert_buffer may append a number.
  set iterm [sta::sta_to_db_pin [lindex $loads 0]]
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [[$other getInst] getName]
    }
  }
  lappend ::edits [list $kind $buffer $cell [get_full_name $net] [lmap pin $loads {get_full_name $pin}]]
}

# SLEW
# Both corners are read: the kit's FF pin capacitances are the larger, so a net of many loads can pass at
# SS and miss at FF (shim-signoff-4: 22 loads of one transmit crossbar net at 335.5 ps at FF, 318.9 ps at
# TT, none listed at SS).
proc slew_pins {} {
  set pins {}
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}
# A partition input (80 ps in its model) gets a buffer beside it, in its strip: the wire's own delay
# made most of shim-route-7's 232 ps at u_phy1/scan_in[7], which no driver could mend, while the buffer's
# input may take the top's 320 ps. Any other net gets a buffer beside its driver for its far loads.
set slew_before [slew_pins]
set slow_nets {}
set slew_inputs {}
foreach name $slew_before {
  set pin [get_pins $name]
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    buffer_loads slew $slew_buffer [get_nets -of_objects $pin] [list $pin] [pin_location $pin]
    lappend slew_inputs $name
    puts "eco: slew buffer beside partition input $name"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set slow_nets [get_full_name $net] $net
}
dict for {name net} $slow_nets {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
    puts "eco: net $name has a port or is no signal, no buffer"
    continue
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  set distances {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
    lappend distances [list $pin [expr {abs($load_x - $x) + abs($load_y - $y)}]]
  }
  set furthest [tcl::mathfunc::max {*}[lmap load $distances {lindex $load 1}]]
  set loads [lmap load $distances {if {[lindex $load 1] > $furthest / 2} {lindex $load 0} else continue}]
  buffer_loads slew $slew_buffer $net $loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts [format "eco: slew buffer on %s for %d of %d loads, %.1f um from the driver" $name [llength $loads] \
    [llength $distances] [expr {double($furthest) / $dbu}]]
}

# LONG WIRES INTO PARTITIONS
# The net into each slew buffer placed above beside a partition input gets a repeater at the middle of the
# span from its driver, where that span is more than long_wire um, whatever the path's slack: the buffer's
# new wire is not extracted here, so its path reads hopeful. On shim-route-13 the slew buffer beside
# u_phy1/scan_in[0] took its input from the port's buffer over a span of 203 um, 145 ps at SS, and
# sign-off read -2.0 ps there (shim-signoff-8). A repeater on the longest span of any path into a partition
# input that missed setup by the margin was tried too and left out: at u_phy3/oh_spacing[7] a span of
# 113 um from a BUFx3 it took the final report from +10.9 to -18.6 ps (shim-route-14's first ECO).
# The spans are gathered first, since an insertion frees the paths.
set long_wire 80.0
set spans {}
foreach name $slew_inputs {
  set buffer [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
  set load [get_pins [get_full_name [$buffer instance]]/A]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "eco: slew buffer at $name has a port for its driver, no repeater"
    continue
  }
  lassign [pin_location $driver] from_x from_y
  lassign [pin_location $load] to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  if {$length <= $long_wire} {
    continue
  }
  dict set spans [get_full_name $load] [list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}] \
    [get_full_name $driver] $length [expr {[slack_of [get_pins $name] slack_max]}] $name]
}
foreach name [lsort [dict keys $spans]] {
  lassign [dict get $spans $name] x y from length slack endpoint
  set load [get_pins $name]
  buffer_loads wire $slew_buffer [get_nets -of_objects $load] [list $load] [list $x $y]
  puts [format "eco: repeater at (%.1f, %.1f) between %s and %s, a span of %.1f um on the path to %s (setup %.1f ps)" \
    $x $y $from $name $length $endpoint $slack]
}
if {[dict size $spans]} {
  sta::find_requireds
  foreach name [lsort [dict keys $spans]] {
    lassign [dict get $spans $name] x y from length slack endpoint
    puts [format "eco: setup at %s %.1f ps after its repeater (new wires unextracted)" $endpoint \
      [slack_of [get_pins $endpoint] slack_max]]
  }
}

# DRIVERS ON PATHS INTO PARTITIONS
# A partition input that misses setup by the margin has no clock pin here to delay, so each buffer below
# BUFx6f on its worst path that drives a load more than drive_span um away takes the BUFx6f of its own
# threshold flavour: on shim-route-17 u_phy3/oh_spacing[3] read -3.3 ps at SS in the final report, its
# path through two BUFx3 driving spans of 113 and 90 um, and the same swap on the final database read
# +27.1 ps there (the wires as extracted). A repeater was tried on such a span before and read worse
# (LONG WIRES INTO PARTITIONS above). The swapped cells are legalized with the new ones.
set drive_span 50.0
set resized {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port] || ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set endpoint [get_full_name $pin]
  set swaps {}
  foreach point [[$path_end path] pins] {
    if {[$point is_top_level_port] || [get_property $point direction] ne "output" ||
        [get_property $point is_clock]} {
      continue
    }
    set inst [$point instance]
    if {![regexp {^BUFx([0-9]+)f?_(ASAP7_75t_\w+)$} [get_property $inst ref_name] -> drive flavour] ||
        $drive >= 6} {
      continue
    }
    lassign [pin_location $point] x y
    set span 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $point] -filter "direction == input"] {
      lassign [pin_location $load] load_x load_y
      set span [expr {max($span, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$span > $drive_span} {
      lappend swaps [list $inst BUFx6f_$flavour $span]
    }
  }
  foreach swap $swaps {
    lassign $swap inst master span
    set name [get_full_name $inst]
    if {[dict exists $resized $name]} continue
    set from [get_property $inst ref_name]
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$iterm getNet]
      }
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    dict set resized $name $master
    lappend edits [list drive $name $master $from [format %.1f $span]]
    puts [format "eco: %s from %s to %s, a span of %.1f um on the path to %s (setup %.1f ps)" $name $from \
      $master $span $endpoint [expr {[$path_end slack] * 1e12}]]
  }
}
if {[dict size $resized]} {
  sta::find_requireds
}

# CLOCK SKEW
# Registers that miss setup get clock stages in rounds, one stage each a round, all at once, since
# registers that feed each other (triplicated copies through their voters) lose no hold to each other by
# a common stage. After each round, a register whose setup did not improve, or whose launched paths or
# input hold checks fell below their margins, loses the round's stage and takes no more.
set skew_registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    puts "eco: setup at [get_full_name $pin] left alone, no register input"
    continue
  }
  dict set skew_registers [get_full_name [$pin instance]] [$pin instance]
}
# Hold counts only at inputs whose setup slack could not pay for the hold buffers that mend it (a scan
# input behind its neighbour in the chain can); the hold pass below mends the rest.
proc register_slacks {inst} {
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set data [lmap pin $inputs {if {[get_property $pin is_clock]} continue else {set pin}}]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set mendable [expr {$::max_hold_stages * $::hold_stage_ss + $::setup_margin}]
  set fixed [lmap pin $data {if {[slack_of [list $pin] slack_max] >= $mendable} continue else {set pin}}]
  return [list [slack_of $data slack_max] [slack_of $outputs slack_max] [slack_of $fixed slack_min]]
}
proc clock_pin {inst} {
  return [lindex [lmap pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {set pin} else continue}] 0]
}
proc undo_stage {clock_iterm name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  $clock_iterm disconnect
  foreach iterm [$buffer getITerms] {
    $iterm disconnect
  }
  $clock_iterm connect $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  set ::edits [lsearch -all -inline -not -index 1 $::edits $name]
}
set active {}
set before {}
dict for {name inst} $skew_registers {
  set slacks [register_slacks $inst]
  dict set before $name $slacks
  dict set active $name $slacks
}
for {set round 1} {$round <= $max_stages && [dict size $active]} {incr round} {
  set stage_names {}
  dict for {name slacks} $active {
    set inst [dict get $skew_registers $name]
    set pin [clock_pin $inst]
    buffer_loads skew $skew_buffer [get_nets -of_objects $pin] [list $pin] [location $inst]
    dict set stage_names $name [lindex $::edits end 1]
  }
  sta::find_requireds
  set next {}
  dict for {name slacks} $active {
    set inst [dict get $skew_registers $name]
    lassign $slacks setup launched hold
    lassign [register_slacks $inst] new_setup new_launched new_hold
    if {$new_setup <= $setup || $new_launched < $setup_margin || $new_hold < $hold_margin} {
      undo_stage [sta::sta_to_db_pin [clock_pin $inst]] [dict get $stage_names $name]
      puts [format "eco: round %d clock stage at %s taken out: setup %.1f ps, launched %.1f ps, hold %.1f ps" \
        $round $name $new_setup $new_launched $new_hold]
    } elseif {$new_setup < $setup_margin} {
      dict set next $name [list $new_setup $new_launched $new_hold]
    }
  }
  set active $next
}
sta::find_requireds
dict for {name inst} $skew_registers {
  set stages 0
  set net [[sta::sta_to_db_pin [clock_pin $inst]] getNet]
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
    if {$driver eq "" || ![string match eco_skew* [[$driver getInst] getName]]} {
      break
    }
    incr stages
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lassign [dict get $before $name] setup
  lassign [register_slacks $inst] new_setup new_launched new_hold
  puts [format "eco: %d clock stages at %s, setup %.1f to %.1f ps (launched %.1f ps, hold %.1f ps)" $stages \
    $name $setup $new_setup $new_launched $new_hold]
}

# HOLD
# After the clock stages. Register and partition inputs; a port's hold is the SDC's budget. A partition
# input's buffer lands in its strip, beside the pin.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $partition_hold_margin -group_path_count 5000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    puts "eco: hold at [get_full_name $pin] left alone, a port"
    continue
  }
  dict set hold_pins [get_full_name $pin] $pin
}
# By name: sorted as objects, the pins came in the order of their addresses, which differ from run to run,
# and so did the order of the buffers, their nets' names and the detailed route (release-run-1 against
# shim-route-8, on the same routed database).
foreach name [lsort [dict keys $hold_pins]] {
  set pin [dict get $hold_pins $name]
  set hold [slack_of [list $pin] slack_min]
  set setup [slack_of [list $pin] slack_max]
  set margin $hold_margin
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "flexe_phy"} {
    set margin $partition_hold_margin
  }
  if {$hold >= $margin} {
    continue
  }
  set stages [expr {int(ceil(($margin - $hold) / $hold_stage_ff))}]
  if {$stages > $max_hold_stages || $setup - $stages * $hold_stage_ss < $setup_margin} {
    puts [format "eco: hold %.1f ps at %s left alone, %d stages against %.1f ps of setup" $hold \
      [get_full_name $pin] $stages $setup]
    continue
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    buffer_loads hold $hold_buffer [get_nets -of_objects $pin] [list $pin] [pin_location $pin]
  }
  puts [format "eco: %d hold buffers at %s (hold %.1f ps, setup %.1f ps)" $stages [get_full_name $pin] $hold $setup]
}

set channel [open $results/eco_top.txt w]
puts $channel "# Written by flow/eco_flexe_shim.tcl: kind, cell name, master, net, loads (drive: kind, cell name, new master, old master, span in um)"
foreach edit $edits {
  puts $channel $edit
}
close $channel
puts "eco: [llength $edits] cells added, [llength [slew_pins]] pins over the slew limit at SS or FF after (unextracted)"
sta::find_requireds
report_stage "top ECO, new wires unextracted"
report_checks -path_delay max -scenes ss -format full_clock_expanded -fields {slew cap fanout} -digits 1

if {[llength $edits]} {
  foreach inst $locked {
    if {![dict exists $resized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  # The clock ports' nets are routed again too: in shim-route-7's first ECO the detailed router reached
  # neither clk's nor pclk's port pin after its passes (DRT-0206, 1 pin not visited) on nets that the ECO
  # had not touched.
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend touched [$bterm getNet]
      }
    }
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # DRT-1231
  # An ECO's detailed route on a routed design can stop with DRT-1231 ("Pin ... does not have access
  # point") at a pin of a net that the ECO did not touch: phy-route-7's and phy-route-8's ECOs stopped so
  # in their second optimization pass. The net of that pin then loses its wire too and the route runs
  # again, twice at the most; any other error, or a third stop, ends the stage.
  # The error's Tcl message is its code alone, so the route's messages are copied to a file for the pin.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $results/eco_top_route.log
    set failed [catch {detailed_route -output_drc $results/eco_top_drc.rpt -droute_end_iter 20 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set channel [open $results/eco_top_route.log]
    set route_log [read $channel]
    close $channel
    if {$attempt > 2 || $message ne "DRT-1231" ||
        ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin of DRT-1231, $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "eco: no net at the pin of DRT-1231, $pin_name"
    }
    puts "eco: DRT-1231 at $pin_name, route [expr {$attempt + 1}] with the wire of [$net getName] taken off"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $results/eco.odb
