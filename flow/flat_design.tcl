set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set block_module $::env(BLOCK)

# INPUTS
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
if {$block_module ne ""} {
  lappend inputs $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA INVBUF SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
# The kit's memories have one view, which every corner reads.
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
read_verilog $::env(NETLIST)
if {$block_module ne ""} {
  read_verilog $::env(BLOCK_NETLIST)
}
link_design $::env(DESIGN)

set partitions {}
if {$block_module ne ""} {
  set partitions [get_cells -quiet -filter "ref_name == $block_module"]
  if {[llength $partitions] == 0} {
    error "$::env(DESIGN) has no instance of $block_module"
  }
  foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} {
      error "[get_full_name $partition] is not linked to the gates of $block_module"
    }
  }
}

# PARTITIONS DISABLED AS A WHOLE
# OpenSTA disables leaf cells only and stops at a hierarchical instance (error 430), while the SDC of
# the 200G configuration disables PHYs 2 and 3 whole. A partition named there stands for every cell
# inside it.
rename sta::set_disable_timing_instance sta::set_disable_timing_leaf
proc sta::set_disable_timing_instance {inst from to} {
  if {[$inst is_leaf] || $from ne "" || $to ne ""} {
    set_disable_timing_leaf $inst $from $to
    return
  }
  puts "flat design: every cell of [get_full_name $inst] disabled"
  foreach child [get_cells [get_full_name $inst]/*] {
    set_disable_timing_instance $child {} {}
  }
}

# PARASITICS AND CONSTRAINTS
# The SPEF comes first, so that the SDC picks the register that port delays refer to by arrivals on the
# wires. The SDC sets its loads ahead of its first timing, as they must be. The SPEF is read once, since
# a second read adds the partitions' inner wires a second time. Each partition's port nets join the
# top's nets at its pins.
read_spef $::env(SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(BLOCK_SPEF)
}

# Sign-off times the top with each partition as a macro, so its port delays refer to the mean clock
# arrival of the top's own registers. The partitions' clock inputs are cut while the SDC is read, so that
# it picks the reference register among those alone.
set partition_clock_loads {}
foreach partition $partitions {
  foreach port $::env(BLOCK_CLOCKS) {
    lappend partition_clock_loads {*}[get_pins -of_objects [get_nets [get_full_name $partition]/$port] \
      -filter "direction == input"]
  }
}

set ::clock_tree_built 1
if {[llength $partition_clock_loads]} {
  set_disable_timing $partition_clock_loads
}
read_sdc $::env(SDC)
# Delays found while the inputs were cut stay cached behind them, so every delay is found afresh.
if {[llength $partition_clock_loads]} {
  unset_disable_timing $partition_clock_loads
  sta::delays_invalid
  sta::find_delays
}
set_propagated_clock [all_clocks]
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  puts "flat design: port delays of [lindex [split $reference ,] 0] refer to [lindex [split $reference ,] 1]"
}
