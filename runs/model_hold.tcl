# Hold at each partition input on the partition's model (KIND=model) or its gates (KIND=flat, tracing
# the pins listed in PINS), and the clock slew at each partition's clk pin; run with sta from the top.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [string toupper $::env(CORNER)]
set kind $::env(KIND)

# DESIGN
if {$kind eq "flat"} {
  set ::env(DESIGN) flexe_shim
  set ::env(NETLIST) $::env(TOP_NETLIST)
  set ::env(SPEF) $::env(TOP_SPEF)
  set ::env(BLOCK) flexe_phy
  set ::env(BLOCK_CLOCKS) clk
  set ::env(BLOCK_NETLIST) $::env(PHY_NETLIST)
  set ::env(BLOCK_SPEF) $::env(PHY_SPEF)
  set ::env(MACROS) "fakeram7_128x64 fakeregfile_32x46 fakeram7_256x32"
  set ::env(MODE) func
  set ::env(SDC) constraints/flexe_shim_func.sdc
  source flow/flat_design.tcl
} elseif {$kind eq "model"} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA INVBUF SIMPLE SEQ} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $::env(PHY_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design flexe_shim
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/flexe_shim_func.sdc
  set_propagated_clock [all_clocks]
} else {
  error "KIND must be model or flat"
}
set out [open $::env(OUT) w]

# CLOCK PINS
# On the model the slew at the partition's clk pin; flat, at the first cells inside it.
foreach index {0 1 2 3} {
  if {$kind eq "flat"} {
    foreach load [get_pins -of_objects [get_nets u_phy$index/clk] -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        puts $out "clk u_phy$index [get_full_name $load] slew [get_property $load slew_max_rise]"
      }
    }
  } else {
    puts $out "clk u_phy$index slew [get_property [get_pins u_phy$index/clk] slew_max_rise]"
  }
}

# PARTITION INPUTS
if {$kind eq "model"} {
  foreach index {0 1 2 3} {
    foreach pin [get_pins u_phy$index/*] {
      if {[get_property $pin direction] eq "input" && [get_name $pin] ne "clk"} {
        puts $out "pin [get_full_name $pin] [get_property $pin slack_min]"
      }
    }
  }
} else {
  set channel [open $::env(PINS)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  foreach name $names {
    set ends [find_timing_paths -through [get_pins $name] -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no hold path through $name"
    }
    set end [lindex $ends 0]
    puts $out "pin $name [get_property $end slack] [get_full_name [$end pin]]"
  }
}
close $out
