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
write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(VIEWS)/$name.lib
if {$view_stage eq "final"} {
  puts "timing model: $name"
  exit
}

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
