read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box {rect} {
  return "[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]"
}

# INSTANCES
# Spacer cells are told apart by name, since the kit gives fill and decap cells the same LEF class.
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind block
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $master_name] ? "decap" : "fill"}]
  } else {
    set kind cell
  }
  lappend instances "\[[quote [$inst getName]], [quote $master_name], \"$kind\", [box [$inst getBBox]]\]"
}

# PORTS
# Each port with its layer, shape and the instances on its net.
set pins {}
set port_cells {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend pins "\[[quote $name], [quote [[$shape getTechLayer] getName]], [box $shape]\]"
    }
  }
  set net [$bterm getNet]
  set cells {}
  if {$net ne "NULL"} {
    set cells [lmap iterm [$net getITerms] {quote [[$iterm getInst] getName]}]
  }
  lappend port_cells "[quote $name]: \[[join $cells {, }]\]"
}

# The core area that the floorplan sized the outline from.
set sized [odb::dbDoubleProperty_find $block floorplan_cell_area]
set sized [expr {$sized eq "NULL" ? "null" : [format %.3f [$sized getValue]]}]

set json [open $::env(JSON) w]
puts $json "{"
puts $json "  \"design\": [quote [$block getName]], \"database\": [quote $::env(ODB)],"
puts $json "  \"die\": \[[box [$block getDieArea]]\], \"core\": \[[box [$block getCoreArea]]\],"
puts $json "  \"floorplan_cell_area\": $sized,"
puts $json "  \"instances\": \[\n    [join $instances ",\n    "]\n  \],"
puts $json "  \"pins\": \[\n    [join $pins ",\n    "]\n  \],"
puts $json "  \"port_cells\": {\n    [join $port_cells ",\n    "]\n  }"
puts $json "}"
close $json
puts "targets: [llength $instances] instances and [llength $pins] pin shapes written to $::env(JSON)"
