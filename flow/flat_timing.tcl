source flow/flat_design.tcl
set out $::env(OUT)
file mkdir $out

# ANNOTATION
# A load that its driver's SPEF network doesn't reach is timed without its wire.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
regexp {Found (\d+) partially unannotated drivers} [read $channel] -> partial
close $channel
if {$partial > 0} {
  puts "flat timing: warning, $partial drivers partially annotated (see $out/annotation.rpt)"
}

# SLACK
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# REGISTERS WITHOUT A CLOCK ARRIVAL
# A register that no active clock edge reaches is untimed, as behind a clock gate whose test enable
# the SDC holds at 1 (OpenSTA then passes only the falling edge), so they are counted.
set clocked {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set clocked $pin 1
  }
}
set untimed 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked $pin]} {
    incr untimed
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format end > $out/setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out/hold.rpt

# PARTITION BOUNDARY
# Paths through any pin of a partition, the worst one at each endpoint. A path counts for each
# partition that holds one of its pins, so a partition that the mode disables has none.
set boundary_pins {}
foreach partition $partitions {
  lappend boundary_pins {*}[get_pins [get_full_name $partition]/*]
}
set crossing {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    foreach pin [[$end path] pins] {
      set name [lindex [split [get_full_name $pin] /] 0]
      if {![dict exists $crossing $check $name] || $slack < [dict get $crossing $check $name]} {
        dict set crossing $check $name $slack
      }
    }
  }
}
set channel [open $out/boundary.rpt w]
foreach partition $partitions {
  set name [get_full_name $partition]
  foreach check {setup hold} {
    if {[dict exists $crossing $check $name]} {
      puts $channel [format "%s %s: worst slack %.1f ps" $name $check [dict get $crossing $check $name]]
    } else {
      puts $channel "$name $check: no path"
    }
  }
}
close $channel
report_checks -through $boundary_pins -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out/boundary.rpt
report_checks -through $boundary_pins -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out/boundary.rpt

# CHECK OF THE REPORTS
foreach report {annotation setup hold boundary} {
  if {![file exists $out/$report.rpt] || [file size $out/$report.rpt] == 0} {
    error "$out/$report.rpt is empty"
  }
}
foreach report {setup hold boundary} {
  set channel [open $out/$report.rpt]
  set text [read $channel]
  close $channel
  if {![string match "*slack (*" $text]} {
    error "$out/$report.rpt holds no path"
  }
}
set boundary_slack {}
foreach check {setup hold} {
  set slacks {}
  foreach partition $partitions {
    if {[dict exists $crossing $check [get_full_name $partition]]} {
      lappend slacks [dict get $crossing $check [get_full_name $partition]]
    }
  }
  if {[llength $slacks] == 0} {
    error "no $check path crosses a partition boundary"
  }
  lappend boundary_slack [tcl::mathfunc::min {*}$slacks]
}

# SUMMARY
set line [format "%-2s %-9s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
append line [format "  boundary setup %8.1f hold %8.1f  untimed registers %d" {*}$boundary_slack $untimed]
puts "flat timing: $line"
set channel [open $out/summary.txt w]
puts $channel $line
close $channel
