set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054

proc instances {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# OUTLINE
# The partitions stand in a row, PHY 0 at the west, on a strip of top rows along the south edge that holds
# the PHY port buffers and the PHY 2 and 3 transmit clamps. The top logic and the calendar memories fill a
# band north of them, sized for the top's cells at the starting utilization.
set partitions [instances flexe_phy u_phy*]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] partitions found, 4 expected"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set channel 5.4
set strip 8.1
set margin 2.16

set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "flexe_phy"} {
    continue
  }
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

set pitch [snap [expr {$partition_width + $channel}] 0.216]
set core_width [snap [expr {3 * $pitch + $partition_width + 0.1}] 0.54]
# The band is at least 64.8 um high, so that 20 um of rows stand above the calendar memories (42 um) for
# the crossbar's east-west wires. A band of 47.5 um left them 3.2 um at the middle of the die, and global
# routing overflowed by 7,240 there.
set band [snap [expr {max(($cell_area + $memory_area) / $::env(CORE_UTILIZATION) / $core_width, 64.8)}] 2.16]
set core_height [snap [expr {$strip + $partition_height + $band}] 0.54]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: top cells %.1f um2, memories %.1f um2, band %.2f um, core %.2f x %.2f um" \
  $cell_area $memory_area $band $core_width $core_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
foreach inst $partitions index {0 1 2 3} {
  set x [expr {$margin + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$margin + $strip}]] -orientation R0
}

# CALENDAR PAGES
# The two page memories stand back to back at the middle of the band, between the crossbar halves, with
# their pins facing outwards. Facing each other across 4.3 um, their 150 pins overflowed the global route
# in that gap.
set macro_halo $::env(MACRO_HALO)
set pages [instances fakeram7_256x32 *]
set pages_y [expr {$margin + $strip + $partition_height + 2.16}]
foreach inst $pages orient {R0 MY} side {-1 0} {
  set width [um [[$inst getMaster] getWidth]]
  set x [expr {$margin + [snap [expr {$core_width / 2 + $side * $width + (2 * $side + 1) * 2.16}] $site_width]}]
  place_macro -macro_name [$inst getName] -location [list $x $pages_y] -orientation $orient
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $pages {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS
# After the keep-outs a channel would keep rows only 3.24 um wide. They are removed, so the channels carry
# wires alone, and the grid needs no straps in them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {2 * $channel}]

# PINS
# A PHY port sits on the south edge straight under its partition's pin. The client bus takes the north
# edge, and APB, clocks, resets and test the west edge, except the scan ports of PHYs 2 and 3. Those
# stand on the east edge, nearest their partitions: from PHY 3 to the west edge a scan output missed its
# 400 ps functional budget by 8 ps.
foreach inst $partitions index {0 1 2 3} {
  set origin [[$inst getBBox] xMin]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp {^phy_(rx|tx)_} $name]} {
      continue
    }
    set x [um [expr {$origin + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]]
    place_pin -pin_name "phy${index}_[string range $name 4 end]" -layer M5 -location [list $x 0] \
      -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# A pin runs along its layer's direction and crosses the other layer's tracks. Drawn 0.024 um wide on the
# west edge, an M4 pin held no M5 track, and the router found no access to any of the 137.
proc spread {pins layer from to edge} {
  set count [llength $pins]
  set pitch [expr {($to - $from) / $count}]
  set size [expr {$edge eq "north" ? {0.024 0.24} : {0.24 0.072}}]
  foreach pin $pins index [lsearch -all $pins *] {
    set position [expr {$from + ($index + 0.5) * $pitch}]
    set location [dict get [list north [list $position $::die_height] west [list 0 $position] \
      east [list $::die_width $position]] $edge]
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

set client_bus [concat [bus cl_rx_valid 8] [bus cl_rx_client 32] [bus cl_rx_data 528] [bus cl_tx_req 8] \
  [bus cl_tx_req_client 32] [bus cl_tx_valid 8] [bus cl_tx_data 528]]
set west [concat clk rst_n pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr apb_irq scan_en test_mode [lrange [bus scan_in 40] 0 23] \
  [lrange [bus scan_out 40] 0 23]]
set east [concat [lrange [bus scan_in 40] 24 39] [lrange [bus scan_out 40] 24 39]]
spread $client_bus M5 2.0 [expr {$die_width - 2.0}] north
spread $west M4 [expr {$margin + $strip + $partition_height}] [expr {$die_height - 2.0}] west
spread $east M4 [expr {$margin + $strip + $partition_height}] [expr {$die_height - 2.0}] east

# PORT BUFFERS
# Every PHY port gets a buffer, which the placement stage fences into the strip under its partition.
set buffer_cell BUFx2_ASAP7_75t_L
set buffered 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^phy[0-3]_} $port]} {
    continue
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [sta::sta_to_db_inst [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell \
    -buffer_name strip_$name -net_name strip_${name}_net]]
  $buffer setPlacementStatus NONE
  incr buffered
}
puts "floorplan: $buffered PHY ports buffered"
