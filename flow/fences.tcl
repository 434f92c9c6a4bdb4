# Repair puts a new buffer beside the loads that it drives. One that lands in an exclusive fence joins it,
# so that legalization keeps it there. Repair also legalizes its buffers at once, and one that it put
# outside a full or exclusive fence (a hold buffer between a PHY port and its strip buffer went 110 um
# north, over the partition) joins the fence of the cells that it connects, beside them.
proc join_fences {} {
  set block [ord::get_db_block]
  set regions [lmap region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {set region} else continue
  }]
  if {[llength $regions] == 0} {
    return
  }
  foreach region $regions {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set groups {}
    set anchor ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set group [$neighbour getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
        if {$group ne "NULL"} {
          set anchor $neighbour
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
      [$anchor getGroup] addInst $inst
      $inst setLocation {*}[$anchor getLocation]
    }
  }
}
