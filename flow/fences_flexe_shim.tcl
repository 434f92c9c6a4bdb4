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

# CLAMP ENABLE
# The clamp register, its output inverter and the gate that makes each VDD_SW partition's pass signal
# move to the foot of the band beside the calendar memories, the middle of the die. From there the enable
# reaches both ends of its longest paths, the transmit ports under PHY 3 and the scan outputs of PHYs 2
# and 3 at the west edge, with slack. Left by the reset logic of its module, it missed the transmit budget
# of PHY 3 by 4 ps; placed above PHYs 2 and 3 it missed the scan outputs by 2 ps. The buffers that the
# placer put on the old routes are removed, and repair buffers the enable afresh.
set enable_cells [list [$block findInst u_reset_ctrl/iso_enable_reg] [driver iso_enable] [driver u_clamp2/pass] \
  [driver u_clamp3/pass]]
set stale {}
set nets {}
foreach cell $enable_cells {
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

set memories_east 0
foreach blockage [$block getBlockages] {
  set memories_east [expr {max($memories_east, [[$blockage getBBox] xMax])}]
}
set band_bottom [expr {[[[lindex $partitions 0] getBBox] yMax] + $halo}]
set reach [expr {round(5.4 * $dbu)}]
set centre_x [expr {$memories_east + $reach}]
foreach cell $enable_cells {
  $cell setLocation [expr {$centre_x - [[$cell getMaster] getWidth] / 2}] [expr {$band_bottom + $reach / 2}]
}
fence clamp_enable INCLUSIVE [list [expr {$centre_x - $reach}] $band_bottom [expr {$centre_x + $reach}] \
  [expr {$band_bottom + $reach}]] $enable_cells
puts "fences: clamp register, inverter and pass gates moved beside the calendar memories, [llength $stale] buffers removed"

# BAND CLAMPS
# The clamps of the other outputs of PHYs 2 and 3 stand directly above their partitions, where those
# outputs leave them. Left free, the placer drew them west towards the receive crossbar, over PHY 1. Their
# fences start above the clamp enable's, since a cell can't be legalized where two fences overlap.
set depth [expr {round(10.8 * $dbu)}]
foreach index {2 3} {
  set clamps {}
  foreach inst [$block getInsts] {
    if {[string match "u_clamp${index}/*" [$inst getName]] && [$inst getGroup] eq "NULL"} {
      lappend clamps $inst
    }
  }
  set box [[lindex $partitions $index] getBBox]
  fence band_clamp_phy$index INCLUSIVE [list [$box xMin] [expr {$band_bottom + $reach}] [$box xMax] \
    [expr {$band_bottom + $reach + $depth}]] $clamps
  puts "fences: [llength $clamps] clamp cells in the band above [[lindex $partitions $index] getName]"
}
