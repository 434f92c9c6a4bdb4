set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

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

# CORE SIZE
# The core holds the scan netlist's cells and the macros at the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
set side [expr {sqrt(($cell_area + $macro_area) / $::env(CORE_UTILIZATION))}]
set core_width [snap $side 0.54]
set core_height [snap $side 0.54]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each memory has all its pins on its west edge (M4). Pairs face each other across a shared pin channel:
# the west macro of a pair is mirrored (MY) so that its pins face east. Macros stand on a 2.16 um grid in y,
# which both the rows (0.27 um) and the M4 pin tracks (0.048 um) divide, so their keep-outs end on row edges.
set macro_halo $::env(MACRO_HALO)
set deskew_channel 7.56
set queue_channel 6.48
set queue_gap 2.16
set ingress_band 10.8

proc place {inst x y orient} {
  global margin site_width
  set x [expr {$margin + [snap $x $site_width]}]
  set y [expr {$margin + [snap $y 2.16]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# Deskew FIFO: three mirrored macros against the west edge above the ingress band, two more east of the channel.
set deskew [instances fakeram7_128x64 u_rx/u_deskew/*]
if {[llength $deskew] != 5} {
  error "floorplan: [llength $deskew] deskew macros found, 5 expected"
}
# Stacked memories stand 2.16 um apart. Abutting, the lowest output pin of the upper one sat at M4 spacing
# from the lower one's outline, and the router left three markers there.
set ram_width 16.72
set ram_height 21.6
set ram_pitch [expr {$ram_height + 2.16}]
foreach inst [lrange $deskew 0 2] row {0 1 2} {
  place $inst 0 [expr {$ingress_band + $row * $ram_pitch}] MY
}
foreach inst [lrange $deskew 3 4] row {0 1} {
  place $inst [expr {$ram_width + $deskew_channel}] [expr {$ingress_band + $row * $ram_pitch}] R0
}

# Client queues: two lane banks of two macros each. Receive hangs from the north edge of the west half
# under the xb_rx pins; transmit sits in the middle of the east half.
set queue_width 6.08
set queue_height 16.8
set bank_pitch [expr {2 * $queue_width + $queue_channel + $queue_gap}]
set queues_width [expr {$bank_pitch + 2 * $queue_width + $queue_channel}]

set receive_queues [instances fakeregfile_32x46 u_rx/u_rxq/*]
set transmit_queues [instances fakeregfile_32x46 u_tx/u_txq/*]
if {[llength $receive_queues] != 4 || [llength $transmit_queues] != 4} {
  error "floorplan: [llength $receive_queues] receive and [llength $transmit_queues] transmit queue macros found, 4 each expected"
}
set receive_y [expr {floor(($core_height - $queue_height) / 2.16) * 2.16}]
set transmit_x [expr {0.75 * $core_width - $queues_width / 2}]
set transmit_y [expr {floor((0.5 * $core_height - $queue_height / 2) / 2.16) * 2.16}]
foreach {queues x0 y0} [list $receive_queues 0 $receive_y $transmit_queues $transmit_x $transmit_y] {
  foreach bank {0 1} {
    set x [expr {$x0 + $bank * $bank_pitch}]
    place [lindex $queues [expr {2 * $bank}]] $x $y0 MY
    place [lindex $queues [expr {2 * $bank + 1}]] [expr {$x + $queue_width + $queue_channel}] $y0 R0
  }
}

if {$ingress_band + 3 * $ram_pitch + $macro_halo > $receive_y} {
  error "floorplan: the deskew columns reach the receive queues; the core is too short"
}

# KEEP-OUTS
# A hard placement blockage covers each macro and its halo.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# PINS
# Signal pins sit on M5 tracks at the south and north edges, clear of the M5 supply straps
# (pitch 5.4 um, pair from 0.3 to 0.612 um past each pitch).
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc tracks {x0 x1} {
  global margin
  set found {}
  for {set k 0} {0.012 + $k * 0.048 <= $x1} {incr k} {
    set x [expr {0.012 + $k * 0.048}]
    set strap [expr {fmod($x - $margin - 0.3 + 5.4, 5.4)}]
    if {$x >= $x0 && ($strap > 0.42 && $strap < 5.3)} {
      lappend found $x
    }
  }
  return $found
}

proc spread {pins x0 x1 y} {
  set slots [tracks $x0 $x1]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "floorplan: [llength $slots] tracks for $count pins"
  }
  foreach pin $pins index [lsearch -all $pins *] {
    set x [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

set receive_pcs [concat phy_rx_valid [bus phy_rx_data 132]]
set transmit_pcs [concat phy_tx_ready phy_tx_valid [bus phy_tx_data 132]]
set receive_crossbar [concat [bus xb_rx_data 132] [bus xb_rx_client 8] [bus xb_rx_valid 2]]
set receive_control [concat grp_rx_avail grp_rx_mark [bus grp_rx_c 2] grp_rx_fault grp_rx_go grp_rx_rd [bus pg_rx_sel 3] \
  oh_rx_c oh_rx_cr oh_rx_ca oh_rx_lock]
set shared_control [concat [bus scan_in 8] scan_en test_mode [bus phy_id 2] [bus oh_spacing 10] rst_n clk \
  cfg_sel cfg_we [bus cfg_addr 8] [bus cfg_wdata 32] [bus cfg_rdata 32] cfg_ack [bus scan_out 8]]
set transmit_control [concat oh_tx_cr oh_tx_ca [bus pg_tx_sel 3] grp_tx_adv grp_tx_sync]
set transmit_crossbar [concat [bus xb_tx_req 2] [bus xb_tx_req_client 8] [bus xb_tx_valid 2] [bus xb_tx_client 8] \
  [bus xb_tx_data 132]]

set middle [expr {$die_width / 2}]
spread $receive_pcs 1.0 [expr {$middle - 1.0}] 0
spread $transmit_pcs [expr {$middle + 1.0}] [expr {$die_width - 1.0}] 0
spread [concat $receive_crossbar $receive_control $shared_control $transmit_control $transmit_crossbar] \
  1.0 [expr {$die_width - 1.0}] $die_height

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] pins placed"
}
