set results $::env(RESULTS)
read_db $results/floorplan.odb
source flow/views.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps on a 2.7 um pitch run across the macros too,
# and the M6 straps are the block's supply pins. The worst drop sat at memory clock buffers in the pin
# channels between facing macros (4.32 um of rows), fed by one 0.12 um M5 strap: at 0.216 um and a 2.7 um
# pitch every channel holds a strap of each net, and the drop fell from 0.57% to 0.41% at the same power.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORIES
# Their supply pins are M4 bars. A register file draws about 10 mA, and through the core's M5 straps alone
# (one pair over its 6 um) it fed on three M5 to M6 vias and dropped 3.2%. Wide M5 straps on a 1.08 um
# pitch over each memory spread that over every M6 strap that crosses it.
# The grid's halo is half the placement halo (1.08 um). With the two equal, the core's M5 straps stopped at
# the rail below the outermost one along a memory's edge, and that rail ran the memory's width with no via
# stack: phy-signoff-13 read its worst VSS drop there (0.661%). At 0.54 um the core straps reach that rail.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACROS) -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.216 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/grid.odb
