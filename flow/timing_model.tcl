set results $::env(RESULTS)
set view_stage $::env(VIEW_STAGE)
read_db $results/$view_stage.odb
source flow/views.tcl
source $platform/setRC.tcl
read_sdc constraints/flexe_phy_model.sdc

# PARASITICS
# The routed block is timed on its extracted wires with its clock tree propagated, so that the model's
# clock tree path gives the top the block's insertion delay.
if {$view_stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}

set name $::env(DESIGN)_[string tolower $corner]
if {$view_stage eq "final"} {
  # INPUT SLEW
  # write_timing_model gives each check a single value, taken at the input edge that the SDC sets. With an
  # ideal edge the top timed a 1,216 ps edge at a partition pin as a 0 ps one, and flat timing found 175 ps
  # of setup that the model hid. Setup is therefore taken at the pins' slew limit and hold at an ideal
  # edge, so that both hold for any edge within the limit, which every data input carries as
  # max_transition for the top's repair and sign-off.
  set pin_slew 80.0
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} {
      lappend data_inputs $port
    }
  }
  set_input_transition $pin_slew $data_inputs
  write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS)/$name.setup.lib
  set_input_transition 0.0 $data_inputs
  write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS)/$name.lib

  set lines {}
  foreach file [list $name.lib $name.setup.lib] {
    set channel [open $::env(VIEWS)/$file]
    lappend lines [split [read $channel] \n]
    close $channel
  }
  file delete $::env(VIEWS)/$name.setup.lib
  lassign $lines hold_lines setup_lines
  if {[llength $hold_lines] != [llength $setup_lines]} {
    error "timing model: the views at 0 and $pin_slew ps input slew differ in length"
  }
  set merged {}
  set depth 0
  set group_depth -1
  set in_setup 0
  set pin ""
  set limits 0
  foreach hold_line $hold_lines setup_line $setup_lines {
    if {[regsub -all {[-0-9.]+} $hold_line ""] ne [regsub -all {[-0-9.]+} $setup_line ""]} {
      error "timing model: the views at 0 and $pin_slew ps input slew differ: $hold_line"
    }
    regexp {^\s*pin\("([^"]+)"\)} $hold_line -> pin
    if {[string trim $hold_line] eq "timing() \{"} {
      set group_depth $depth
    }
    if {[string match "*timing_type : setup_*" $hold_line]} {
      set in_setup 1
    }
    lappend merged [expr {$in_setup ? $setup_line : $hold_line}]
    if {[string trim $hold_line] eq "direction : input;" && $pin ne "" && $pin ne "clk"} {
      lappend merged "[lindex [regexp -inline {^\s*} $hold_line] 0]max_transition : $pin_slew;"
      incr limits
      set pin ""
    }
    set depth [expr {$depth + [regexp -all {\{} $hold_line] - [regexp -all {\}} $hold_line]}]
    if {$group_depth >= 0 && $depth == $group_depth} {
      set group_depth -1
      set in_setup 0
    }
  }
  set channel [open $::env(VIEWS)/$name.lib w]
  puts -nonewline $channel [join $merged \n]
  close $channel
  source flow/model_derates.tcl
  fold_derates $::env(VIEWS)/$name.lib constraints/flexe_phy_func.sdc 0.0 $pin_slew
  puts "timing model: $name, setup at $pin_slew ps input slew, hold at 0 ps, max_transition on $limits inputs"
  exit
}
write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS)/$name.lib

# CLOCK TREE PATH
# The placed partition has no clock tree, and its own timing takes every register's clock as ideal. The
# model still carries a clock tree path through the unbuffered clock gates (408 ps at SS), which a top
# with ideal clocks takes off every clock-to-output arc. The path is left out until the partition has
# its tree.
set channel [open $::env(VIEWS)/$name.lib]
set lines [split [read $channel] \n]
close $channel
set kept {}
set skipped 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[string trim $line] eq "timing() \{" && [string match *_clock_tree_path* [lindex $lines [expr {$i + 2}]]]} {
    set depth 0
    for {} {$i < [llength $lines]} {incr i} {
      set depth [expr {$depth + [regexp -all {\{} [lindex $lines $i]] - [regexp -all {\}} [lindex $lines $i]]}]
      if {$depth == 0} {
        break
      }
    }
    incr skipped
    continue
  }
  lappend kept $line
}
set channel [open $::env(VIEWS)/$name.lib w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "timing model: $name, $skipped clock tree path arcs left out"
