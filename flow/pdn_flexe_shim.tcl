set results $::env(RESULTS)
read_db $results/floorplan.odb
source flow/views.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SUPPLY NETS
# PHYs 2 and 3 take VDD_SW at their VDD pins. Everything else, the top's own cells included, is on VDD,
# and VSS is common.
set switched {u_phy2 u_phy3}
add_global_connection -net VDD_SW -inst_pattern {^u_phy[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_phy[23]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

foreach name $switched {
  set net [[[$block findInst $name] findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne "VDD_SW"} {
    error "grid: $name/VDD is not on VDD_SW"
  }
}

# BUMP LATTICES
# Each rail has its own bump lattice of 50 um pitch. VDD is centred on the die in x, and its rows lie
# 25 um either side of the partitions' centre line, so that they stand 29.5 um inside both edges of a
# 109 um partition. VDD_SW is shifted by 18.75 um in x from VDD, over PHYs 2 and 3 only. VSS is shifted by
# 12.5 um in x, and its rows lie 25 um either side of the die's centre line. A bump sits on an M9 strap of
# its net, so the M9 pattern below repeats every 25 um with VDD, VDD_SW and VSS at 0, 18.75 and 12.5 um.
# On shim-route-3's layout, VDD and VDD_SW rows on the die's centre line left the partitions' south
# edges 32.9 um from a row, at 1.85% and 1.87% of drop; these rows read 1.41% and 1.52%. VSS rows moved
# onto the partitions' centre line read 2.06% against 1.75%, since its worst point lies at PHY 0's west
# edge, which the rows do not reach.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set bump_pitch 50.0
set centre_x [expr {$die_width / 2}]
set first_x [expr {$centre_x - floor(($centre_x - 25.0) / $bump_pitch) * $bump_pitch}]
set partition_box [[$block findInst u_phy0] getBBox]
set partition_centre_y [um [expr {([$partition_box yMin] + [$partition_box yMax]) / 2}]]
set first_y [expr {$partition_centre_y - 25.0}]
set vss_first_y [expr {$die_height / 2 - 25.0}]
set shifts [list VDD [list 0.0 $first_y] VSS [list 12.5 $vss_first_y] VDD_SW [list 18.75 $first_y]]

set switched_boxes {}
foreach name $switched {
  set box [[$block findInst $name] getBBox]
  lappend switched_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc over {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set bumps {}
dict for {net shift} $shifts {
  lassign $shift dx row
  set points {}
  for {set x [expr {$first_x + $dx - $bump_pitch}]} {$x <= $die_width - 8.0} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$row - floor($row / $bump_pitch) * $bump_pitch}]} {$y <= $die_height - 8.0} {set y [expr {$y + $bump_pitch}]} {
      if {$x < 8.0 || $y < 8.0} {
        continue
      }
      if {$net eq "VDD_SW" && ![over $x $y $switched_boxes]} {
        continue
      }
      lappend points [list [format %.2f $x] [format %.2f $y]]
    }
  }
  dict set bumps $net $points
}

# CORE GRID
# M1 and M2 rails follow the top's rows. M5 and M6 straps pick them up as in the partition, and M7 straps
# carry them to the M8 and M9 mesh. M8 and M9 carry no signals, so they are filled as far as their rules
# allow: M8 alternates VSS and VDD straps of the 2 um maximum width every 3.125 um, and M9 gives each rail
# two 1.6 um straps 1 um apart on every 25 um, the first under its bumps. M9 reaches the die edge, except
# VDD_SW, which stands only over PHYs 2 and 3 and which pdngen trims to the M8 straps that it joins there.
# The drop budget is worked out in the flow notes.
set strap_pitch 25.0
set m8_first [expr {$core_y + 2.04}]
set m9_vss [expr {$first_x - $core_x - $strap_pitch + 12.5}]
set sw_left [lindex $switched_boxes 0 0]
set sw_right [lindex $switched_boxes end 2]
set m9_switched [expr {$first_x + 18.75 + ceil(($sw_left + 0.8 - $first_x - 18.75) / $strap_pitch) * $strap_pitch}]
set m9_switched_count [expr {int(floor(($sw_right - 0.8 - $m9_switched) / $strap_pitch)) + 1}]

# M6 straps stand only in the strip and the band, where there are rows. Running across a channel they
# would join nothing.
set partition_bottom [lindex $switched_boxes 0 1]
set partition_top [lindex $switched_boxes 0 3]
set core_top [um [$core yMax]]
set strip_pairs [expr {int(floor(($partition_bottom - $core_y - 0.513 - 0.528) / 5.4)) + 1}]
set band_offset [expr {0.513 + 5.4 * ceil(($partition_top - $core_y - 0.513) / 5.4)}]
set band_pairs [expr {int(floor(($core_top - $core_y - $band_offset - 0.528) / 5.4)) + 1}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS} \
  -number_of_straps $strip_pairs
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $band_offset -nets {VDD VSS} \
  -number_of_straps $band_pairs
# M7 is held to 0.64 um wide (M7.W.2: 248 markers in shim-signoff-2 on straps of 1.6 um). Three straps
# of 0.544 um for each net on every 5.4 um keep the metal of one 1.6 um strap, on which the drop budget
# rests.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset [expr {$m8_first - $core_y}] \
  -nets {VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset [expr {$m9_vss - 0.8}] \
  -nets {VSS VSS} -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset [expr {$m9_vss + 11.7}] \
  -nets {VDD VDD} -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset [expr {$m9_switched - $core_x - 0.8}] \
  -number_of_straps [expr {2 * $m9_switched_count}] -nets {VDD_SW VDD_SW}

# The partitions' current must travel up to 30 um north or south from a bump row, so the gap between the
# VDD and VSS straps takes two more straps of the partitions' rail: VDD_SW over PHYs 2 and 3, VDD west of
# them.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset [expr {$m9_switched - $core_x - 13.35}] \
  -number_of_straps [expr {2 * $m9_switched_count}] -nets {VDD_SW VDD_SW}
set m9_extra [expr {fmod($m9_vss + 17.9, $strap_pitch)}]
set m9_extra_count [expr {int(floor(($sw_left - 3.2 - $core_x - $m9_extra) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset $m9_extra \
  -number_of_straps [expr {2 * $m9_extra_count}] -nets {VDD VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 arrays stand 34 nm apart, and the design rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# A partition's supply pins are its M6 straps. PHYs 0 and 1 join the core grid's M7 straps above them.
# Over PHYs 2 and 3, and across the channel between them, the partition grid replaces the core grid's M7
# and M8 with VDD_SW and VSS straps at the same M8 rows, which join the M9 straps of both nets. VDD_SW is
# then one mesh over both partitions.
define_pdn_grid -name always_on_partitions -macro -instances {u_phy0 u_phy1} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid always_on_partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

foreach name $switched box $switched_boxes next [lrange $switched_boxes 1 end] {
  set channel [expr {$next eq "" ? 0.0 : [lindex $next 0] - [lindex $box 2]}]
  set inst_y [lindex $box 1]
  set m8_offset [expr {$m8_first - $inst_y + ceil(($inst_y - $m8_first) / 6.25) * 6.25}]
  define_pdn_grid -name switched_$name -macro -instances $name -voltage_domains CORE -grid_over_boundary \
    -halo [list 0 0 $channel 0]
  add_pdn_stripe -grid switched_$name -layer M7 -width 0.544 -spacing 0.356 -pitch 1.8 -offset 1.0 \
    -nets {VDD_SW VSS} -number_of_straps [expr {(int(floor(([lindex $box 2] - [lindex $box 0] - 1.0 - 0.544) / 0.9)) + 1) / 2}]
  add_pdn_stripe -grid switched_$name -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset $m8_offset \
    -nets {VSS VDD_SW}
  add_pdn_connect -grid switched_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid switched_$name -layers {M7 M8}
  add_pdn_connect -grid switched_$name -layers {M8 M9} -cut_pitch 0.114
}

# MEMORIES
# Their supply pins are M4 bars, which the M5 straps above them pick up.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACROS) -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# CHANNEL BRIDGE
# Each partition grid ends inside its partition, so every M8 row of PHY 2 is carried across the channel
# to the same row of PHY 3. The halo keeps the core grid out of that channel.
set west_edge [[[$block findInst [lindex $switched 0]] getBBox] xMax]
set east_edge [[[$block findInst [lindex $switched 1]] getBBox] xMin]
foreach net {VDD_SW VSS} {
  set supply [$block findNet $net]
  set west_ends {}
  set east_ends {}
  foreach swire [$supply getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} {
        continue
      }
      set row [list [$shape yMin] [$shape yMax]]
      if {[$shape xMax] <= $west_edge && (![dict exists $west_ends $row] || [$shape xMax] > [dict get $west_ends $row])} {
        dict set west_ends $row [$shape xMax]
      }
      if {[$shape xMin] >= $east_edge && (![dict exists $east_ends $row] || [$shape xMin] < [dict get $east_ends $row])} {
        dict set east_ends $row [$shape xMin]
      }
    }
  }
  set layer [[[$block getDataBase] getTech] findLayer M8]
  set swire [odb::dbSWire_create $supply ROUTED]
  set bridged 0
  dict for {row west} $west_ends {
    if {[dict exists $east_ends $row]} {
      lassign $row y0 y1
      odb::dbSBox_create $swire $layer $west $y0 [dict get $east_ends $row] $y1 STRIPE
      incr bridged
    }
  }
  puts "grid: $bridged $net rows bridged between [join $switched { and }]"
}

# BUMPS
# Each bump is a pad of 16 um square centred on its point, on a layer above M9 and joined by vias to
# every M9 strap of its net that it covers: both straps of its net's pair. The top gives each such strap a
# supply pin of the strap's width and the pad's length, so a bump feeds the grid along 16 um of two
# straps, as a pad does, and not at one point of one strap. The bumps stand at least 8 um inside the die,
# so every pad lies on the die. bumps.toml lists the bumps' centres. The same pins feed sign-off's drop
# analysis: power_sources.toml gives each pin as a power source every 2 um along its strap, 8 points a
# strap. One point a bump read 2.69% on VDD in shim-signoff-7; the flow notes (Drop budget) give the
# effect of the pads.
set pad_size 16.0
set source_step 2.0
set bumps_file [open $results/bumps.toml w]
set sources_file [open $results/power_sources.toml w]
dict for {net points} $bumps {
  set supply [$block findNet $net]
  set straps {}
  foreach swire [$supply getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps $shape
      }
    }
  }
  # pdngen pins every strap that reaches the die edge. Those pins are removed: the bumps alone feed the grid.
  set terminal [$block findBTerm $net]
  if {$terminal eq "NULL"} {
    set terminal [odb::dbBTerm_create $supply $net]
  }
  foreach pin [$terminal getBPins] {
    odb::dbBPin_destroy $pin
  }
  $terminal setIoType INOUT
  $terminal setSigType [$supply getSigType]
  $terminal setSpecial
  set sources {}
  set centres {}
  set half_pad [expr {$pad_size / 2}]
  set steps [expr {int(round($pad_size / $source_step))}]
  foreach point $points {
    lassign $point x y
    lappend centres "\[\"M9\", $x, $y\]"
    set covered {}
    foreach strap $straps {
      set x0 [um [$strap xMin]]
      set x1 [um [$strap xMax]]
      if {$x0 >= $x - $half_pad && $x1 <= $x + $half_pad && [um [$strap yMin]] <= $y - $half_pad && \
          $y + $half_pad <= [um [$strap yMax]]} {
        lappend covered $strap
      }
    }
    if {[llength $covered] != 2} {
      error "grid: the $net bump at ($x, $y) covers [llength $covered] $net straps, not its pair"
    }
    foreach strap $covered {
      set pin [odb::dbBPin_create $terminal]
      odb::dbBox_create $pin [$strap getTechLayer] [$strap xMin] [expr {round(($y - $half_pad) * $dbu)}] \
        [$strap xMax] [expr {round(($y + $half_pad) * $dbu)}]
      $pin setPlacementStatus FIRM
      set strap_x [expr {([um [$strap xMin]] + [um [$strap xMax]]) / 2}]
      for {set step 0} {$step < $steps} {incr step} {
        set source_y [expr {$y - $half_pad + ($step + 0.5) * $source_step}]
        lappend sources [format {["M9", %.2f, %.2f]} $strap_x $source_y]
      }
    }
  }
  puts "grid: [llength $points] $net bumps, [llength $sources] power sources"
  puts $bumps_file "sources.$net = \[[join $centres {, }]\]"
  puts $sources_file "sources.$net = \[[join $sources {, }]\]"
}
close $bumps_file
close $sources_file

# CHECKS
# The platform gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
write_db $results/grid.odb
check_power_grid -net VDD
check_power_grid -net VDD_SW
check_power_grid -net VSS
