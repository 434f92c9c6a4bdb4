set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)
set_thread_count $::env(THREADS)

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SUPPLY CONNECTIONS
# The split abstract gives each partition many supply pins, which the DEF does not name.
add_global_connection -net VDD_SW -inst_pattern {^u_phy[23]$} -pin_pattern {^VDD(_s[0-9]+)?$} -power
add_global_connection -net VDD -inst_pattern {^u_phy[01]$} -pin_pattern {^VDD(_s[0-9]+)?$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_phy[0-3]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS(_s[0-9]+)?$} -ground
global_connect

# RESISTANCE
# The kit's per-length values (kohm/um at the minimum width, kohm a cut) become sheet and cut resistances.
# The kit gives M8 and M9 none, and they take M7's sheet resistance.
set channel [open $platform/setRC.tcl]
set sheet {}
while {[gets $channel line] >= 0} {
  if {[regexp {set_layer_rc -layer (M[1-7]) -resistance ([0-9.eE+-]+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    dict set sheet $name [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
  } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name value]} {
    dict set sheet $name [expr {$value * 1000.0}]
  }
}
close $channel
foreach name {M8 M9} {
  dict set sheet $name [dict get $sheet M7]
}
foreach name {V7 V8} {
  if {![dict exists $sheet $name]} {
    dict set sheet $name [dict get $sheet V6]
  }
}
dict for {name ohms} $sheet {
  [$tech findLayer $name] setResistance $ohms
}
puts "ir-top: resistances $sheet"

# POWER
# The top's cells take their power from the sign-off power report, each partition its own sign-off figure.
# No Liberty is read, so a cell missing from the report draws nothing rather than an estimate without
# clocks. The report writes names without the database's escapes.
set channel [open $::env(TOP_POWER)]
gets $channel
set watts {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $channel
set annotated 0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr annotated
  } elseif {![[$inst getMaster] isBlock]} {
    incr missing
  }
}
foreach name {u_phy0 u_phy1 u_phy2 u_phy3} {
  psm::set_inst_power [$block findInst $name] [sta::cmd_scene] [expr {$::env(PARTITION_MW) / 1000.0}]
}
puts "ir-top: $annotated top instances annotated, $missing without power, partitions at $::env(PARTITION_MW) mW each"

# DROP AT EVERY INSTANCE PIN
set supply 0.7
set status PASS
set summary [open $out/summary.txt w]
foreach net {VDD VDD_SW VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0.0 : $supply}]
}
foreach net {VDD VDD_SW VSS} {
  file delete $out/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  set worst -1.0
  set where ""
  set pins 0
  set channel [open $out/$net.voltage.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    incr pins
    if {$drop > $worst} {
      set worst $drop
      set where "$inst/$pin at ($x, $y)"
    }
  }
  close $channel
  if {$pins == 0} {
    error "ir-top: no pin voltages for $net"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $::env(LIMIT_PCT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status FAIL
  }
  set text [format "%s %s: worst drop %.2f mV (%.2f%%, limit %.2f%%) at %s, %d pins" \
    $verdict $net [expr {1000.0 * $worst}] $percent $::env(LIMIT_PCT) $where $pins]
  puts $summary $text
  puts "ir-top: $text"
}
puts $summary "$status ir-top"
close $summary
if {$status ne "PASS"} {
  exit 1
}
