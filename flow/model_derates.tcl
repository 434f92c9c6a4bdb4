# DERATES IN THE CHECK ARCS
# write_timing_model leaves set_timing_derate out: a model written with the functional SDC's derates is
# byte for byte the one written without them. The design's own registers are timed with those derates
# (5% early and late on cells and nets, 10% on the memories), but a parent that times the design by its
# model derates only the model's delay arcs, never its setup and hold values. At FF the partition's
# model read hold at its inputs 5.9 to 12.6 ps more hopeful than its gates (runs/model_hold.tcl on
# shim-route-10 and shim-route-11); with each input's derate share folded in, within 2.3 ps.
#
# fold_derates raises each input's setup and hold values by what the derates take off that input's
# worst slack inside the design: the slack with no derate less the slack with the mode SDC's derates,
# each measured from an input delay of 0 on the clock that the arc names, at the input slew that the arc
# was written with. The clocks, parasitics and corner are those of the session that wrote the model.

# The derates of a mode SDC: its set_timing_derate lines and the variables that they read.
proc mode_derates {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_timing_derate\s} $line] || [regexp {^\s*set\s+sram_views\s} $line]} {
      lappend kept $line
    }
  }
  if {[llength [lsearch -all -regexp $kept {^\s*set_timing_derate\s}]] < 4} {
    error "model derates: fewer than four set_timing_derate lines in $sdc"
  }
  return $kept
}

# Worst slack of each input towards the registers of one clock, as a dict of port name to slack.
proc input_slacks {inputs clock side} {
  set result {}
  foreach port $inputs {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      dict set result [get_name $port] [get_property [lindex $ends 0] slack]
    }
  }
  return $result
}

# Each check arc of a Liberty model: a list of {pin related_clock kind}, kind setup or hold.
proc model_checks {lines} {
  set checks {}
  set pin ""
  set related ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {timing_type : (hold|setup)_rising} $line -> kind]} {
      lappend checks [list $pin $related $kind]
    }
  }
  return [lsort -unique $checks]
}

# LIB: the model's file; SDC: the mode SDC whose derates the design is timed with; HOLD_SLEW and
# SETUP_SLEW: the input slew (ps) at which the model's hold and setup values were taken.
proc fold_derates {lib sdc hold_slew setup_slew} {
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set checks [model_checks $lines]
  if {![llength $checks]} {
    error "model derates: no setup or hold arc in $lib"
  }
  set clocks [lsort -unique [lmap check $checks {lindex $check 1}]]
  set derates [mode_derates $sdc]

  # Slacks for each clock in turn, the inputs of its arcs delayed by 0 on it alone.
  set delta {}
  foreach clock $clocks {
    set ports {}
    foreach check $checks {
      lassign $check pin related
      if {$related eq $clock} {
        lappend ports [get_ports $pin]
      }
    }
    set ports [lsort -unique $ports]
    unset_timing_derate
    catch {unset_input_delay [all_inputs]}
    set_input_delay 0 -clock [get_clocks $clock] $ports
    set slacks {}
    foreach derated {0 1} {
      if {$derated} {
        foreach line $derates {
          uplevel #0 $line
        }
      }
      set_input_transition $hold_slew $ports
      dict set slacks hold $derated [input_slacks $ports $clock min]
      set_input_transition $setup_slew $ports
      dict set slacks setup $derated [input_slacks $ports $clock max]
    }
    foreach kind {hold setup} {
      dict for {pin plain} [dict get $slacks $kind 0] {
        if {[dict exists $slacks $kind 1 $pin]} {
          dict set delta "$pin $clock $kind" [expr {$plain - [dict get $slacks $kind 1 $pin]}]
        }
      }
    }
  }
  unset_timing_derate

  # Raise the values of each arc by its input's share.
  set patched {}
  set pin ""
  set related ""
  set kind ""
  set raised 0
  set arcs {}
  set lowered 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[string trim $line] eq "timing() \{"} {
      set kind ""
    }
    regexp {timing_type : (hold|setup)_rising} $line -> kind
    if {$kind ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
      set key "$pin $related $kind"
      if {[dict exists $delta $key]} {
        set share [dict get $delta $key]
        if {$share < 0} {
          incr lowered
        }
        set line [format "%s%.5f%s" $head [expr {$value + $share}] $tail]
        incr raised
        dict set arcs $key 1
      }
    }
    lappend patched $line
  }
  set missing [expr {[llength $checks] - [dict size $arcs]}]
  set channel [open $lib w]
  puts -nonewline $channel [join $patched \n]
  close $channel
  puts "model derates: $raised check values of [dict size $arcs] arcs raised by the derates of $sdc\
    ($lowered lowered, $missing arcs with no timed path left as written)"
}
