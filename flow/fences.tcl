# Repair puts a new buffer beside the loads that it drives. One that lands in an exclusive fence joins it,
# so that legalization keeps it there.
proc join_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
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
}
