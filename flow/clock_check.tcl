source flow/flat_design.tcl
set out $::env(OUT)
file mkdir $out
set design $::env(DESIGN)

proc level {name} {
  foreach partition $::partitions {
    if {[string match [get_full_name $partition]/* $name]} {
      return [get_full_name $partition]
    }
  }
  return $::design
}

# CLOCK SLEW LIMIT
# Read back from the constraints as the session holds them, sourced files included. A limit on clock
# paths binds its clocks, and one on the whole design binds every clock.
write_sdc -no_timestamp $out/constraints.sdc
set channel [open $out/constraints.sdc]
set constraints [read $channel]
close $channel
set limits {}
foreach line [split $constraints \n] {
  if {[regexp {^set_max_transition\s+([0-9.eE+-]+)\s+\[current_design\]} $line -> value]} {
    set names [lmap clock [all_clocks] {get_name $clock}]
  } elseif {![regexp {^set_max_transition\s.*-clock_path\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks \{?([^\]\}]*)\}?\]} $line \
      -> value names]} {
    continue
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

# CLOCK TREE
# Every pin that a clock reaches from its source, through buffers, gates and muxes, up to and including
# the register and memory clock pins.
set tree {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set queue [get_property $clock sources]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    dict lappend tree $pin $clock_name
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set to [[$edges next] to_pin]
        if {[sta::is_clock $to] && ![dict exists $seen $to]} {
          lappend queue $to
        }
      }
      $edges finish
    }
  }
}
if {[dict size $tree] == 0} {
  error "no clock reaches any pin"
}

# CLOCK SLEW
# Register and memory clock pins are listed apart from the rest of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks $pin 1
}
set slew_rows {}
set over {}
dict for {pin clocks} $tree {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  set limit ""
  foreach clock $clocks {
    if {[dict exists $limits $clock] && ($limit eq "" || [dict get $limits $clock] < $limit)} {
      set limit [dict get $limits $clock]
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $name $slew $limit]
  }
  set role tree
  if {[dict exists $sinks $pin]} {
    set role sinks
  }
  set key [list [level $name] $role [join [lsort -unique $clocks] +]]
  if {![dict exists $slew_rows $key]} {
    dict set slew_rows $key [list 0 0.0 "" $limit]
  }
  lassign [dict get $slew_rows $key] count worst worst_pin row_limit
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  dict set slew_rows $key [list $count $worst $worst_pin $row_limit]
}

# INSERTION DELAY AND SKEW
# Each register's latency is that of its active edge, midway between early and late, as the port
# budgets count it. Skew is the spread of those latencies within a group.
set memories $::env(MACROS)
set arrivals {}
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set clocked $pin 1
    set name [get_full_name $pin]
    set kind registers
    if {[get_property [$pin instance] ref_name] in $memories} {
      set kind memories
    }
    foreach time [dict values $corners] {
      set time [sta::time_sta_ui $time]
      dict lappend arrivals [list [level $name] $kind $clock] $time
      if {[llength $partitions]} {
        dict lappend arrivals [list all $kind $clock] $time
      }
    }
  }
}
if {[dict size $arrivals] == 0} {
  error "no register has a propagated clock"
}

# REGISTERS WITHOUT A CLOCK ARRIVAL
# Where the SDC holds an ICG's test enable at 1, OpenSTA drops the cell's unconditional clock arc and
# keeps only its falling conditional one, so in shift the registers behind clock gates get no rising
# edge and are untimed here. They are counted for each level.
set unclocked {}
dict for {pin flag} $sinks {
  if {![dict exists $clocked $pin]} {
    dict incr unclocked [level [get_full_name $pin]]
  }
}

# TABLES
set channel [open $out/clock.txt w]
puts $channel "$design $corner $mode"
puts $channel [format "%-12s %-9s %-10s %6s %8s %8s %8s %8s" level kind clock pins "min ps" "max ps" "mean ps" "skew ps"]
foreach key [lsort -dictionary [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $channel [format "%-12s %-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $times] $low $high $mean \
    [expr {$high - $low}]]
}
puts $channel ""
puts $channel [format "%-12s %-9s %-10s %6s %9s %9s  %s" level pins clock count "slew ps" "limit ps" "worst pin"]
foreach key [lsort -dictionary [dict keys $slew_rows]] {
  lassign [dict get $slew_rows $key] count worst worst_pin limit
  if {$limit eq ""} {
    set limit none
  } else {
    set limit [format %.1f $limit]
  }
  puts $channel [format "%-12s %-9s %-10s %6d %9.1f %9s  %s" {*}$key $count $worst $limit $worst_pin]
}
puts $channel ""
foreach level [lsort -dictionary [dict keys $unclocked]] {
  puts $channel "$level: [dict get $unclocked $level] register and memory clock pins without a clock arrival"
}
puts $channel "[llength $over] clock pins over the limit"
foreach row [lsort -real -decreasing -index 1 $over] {
  puts $channel [format "  %s %.1f ps, limit %.1f ps" {*}$row]
}
close $channel

set channel [open $out/clock.txt]
puts [read $channel]
close $channel
if {[dict size $limits] == 0} {
  puts "clock check: the SDC of $mode sets no clock slew limit"
}
