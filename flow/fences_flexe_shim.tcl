set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc driver {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "fences: net $net_name has no driver"
}

proc fence {name type box cells} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
}

set partitions {}
foreach index {0 1 2 3} {
  lappend partitions [$block findInst u_phy$index]
}

# SOUTH STRIP
# The strip under each partition holds the buffers of its PHY ports and, under PHYs 2 and 3, the clamps of
# the transmit outputs. An exclusive fence keeps them there and every other cell out. The fences are set
# only now because the placer diverges with fences in this floorplan (GPL-0304); the ports and the
# partition pins have already drawn these cells under their partitions.
set core [$block getCoreArea]
set strip_top [expr {[[[lindex $partitions 0] getBBox] yMin] - $halo}]
set edges [list [$core xMin]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend edges [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
lappend edges [$core xMax]

foreach partition $partitions index {0 1 2 3} {
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {[string match "phy${index}_*" [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend buffers [$iterm getInst]
      }
    }
  }

  # An input that feeds its partition pin and the band gets a second buffer beside its port buffer for the
  # band's loads, so that the partition pin stays on a short net of its own. Repair had buffered phy0_tx_ready
  # as one tree and left the partition pin at the far end of the band branch (-58.6 ps in shim-signoff-2).
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    set band_loads {}
    set partition_loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getInst] getName] eq [$partition getName]} {
        incr partition_loads
      } else {
        lappend band_loads $iterm
      }
    }
    if {$partition_loads == 0 || [llength $band_loads] == 0} {
      continue
    }
    set name "strip_band_[$buffer getName]"
    set band_buffer [odb::dbInst_create $block [$buffer getMaster] $name]
    set band_net [odb::dbNet_create $block ${name}_net]
    [$band_buffer findITerm A] connect $output
    [$band_buffer findITerm Y] connect $band_net
    foreach iterm $band_loads {
      $iterm disconnect
      $iterm connect $band_net
    }
    $band_buffer setLocation {*}[$buffer getLocation]
    $band_buffer setPlacementStatus PLACED
    lappend buffers $band_buffer
    puts "fences: $name drives [llength $band_loads] band loads of [$output getName]"
  }
  set clamps {}
  foreach inst [$block getInsts] {
    if {[string match "u_clamp${index}/u_phy_tx_*" [$inst getName]] && [lsearch -exact $buffers $inst] < 0} {
      lappend clamps $inst
    }
  }
  fence strip_phy$index EXCLUSIVE [list [lindex $edges $index] [$core yMin] [lindex $edges [expr {$index + 1}]] $strip_top] \
    [concat $buffers $clamps]
  puts "fences: [llength $buffers] port buffers and [llength $clamps] clamp cells in the strip under [$partition getName]"
}

# CLAMP ENABLES
# Each clamp group of PHYs 2 and 3 has its own enable register. The registers and the gates that make each
# group's pass signal join their partition's band clamps, directly above it, so that no enable net spans
# the band. The buffers that the placer put on the enable nets are removed, and repair buffers them afresh.
set enable_cells {}
foreach index {0 1} {
  lappend enable_cells [$block findInst [format {u_reset_ctrl/pcs_enable_q\[%d\]_reg} $index]] \
    [$block findInst [format {u_reset_ctrl/band_enable_q\[%d\]_reg} $index]]
}
foreach cell $enable_cells {
  if {$cell eq "NULL"} {
    error "fences: a clamp enable register is missing"
  }
}
set stale {}
set nets {}
foreach cell [concat $enable_cells [driver u_clamp2/pass] [driver u_clamp2/pass_pcs] [driver u_clamp3/pass] \
    [driver u_clamp3/pass_pcs]] {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ni $stale
        && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
      lappend stale $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
# remove_buffers matches names through the hierarchy and, matching none of these, would strip every
# buffer of the design. Each one is therefore bypassed by hand.
foreach buffer $stale {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "fences: [llength $stale] buffers removed from the clamp enables"

set band_bottom [expr {[[[lindex $partitions 0] getBBox] yMax] + $halo}]
set reach [expr {round(5.4 * $dbu)}]

# BAND CLAMPS
# The clamps of the other outputs of PHYs 2 and 3 stand directly above their partitions, where those
# outputs leave them. Left free, the placer drew them west towards the receive crossbar, over PHY 1.
set depth [expr {round(10.8 * $dbu)}]
foreach index {2 3} {
  set clamps [lrange $enable_cells [expr {2 * $index - 4}] [expr {2 * $index - 3}]]
  foreach inst [$block getInsts] {
    if {[string match "u_clamp${index}/*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
      lappend clamps $inst
    }
  }
  set box [[lindex $partitions $index] getBBox]
  fence band_clamp_phy$index INCLUSIVE [list [$box xMin] $band_bottom [$box xMax] \
    [expr {$band_bottom + $reach + $depth}]] $clamps
  puts "fences: [llength $clamps] clamp cells in the band above [[lindex $partitions $index] getName]"
}

# The band buffers of the strip need their supply pins.
global_connect
