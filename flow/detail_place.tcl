set results $::env(RESULTS)
set stage place
read_db $results/global_place.odb
source flow/views.tcl
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]

source flow/fences.tcl

# INPUT BUFFERS
# Each input gets a buffer of its own beside its pin, so that repair can drive its loads. Unbuffered, a
# ten-bit strap input reached six loads across the block at 137 ps of slew, and scan_en fanned out to
# every flop on one net. Outputs stay as they are, because a buffer at the pin cost 44 ps of the 161 ps
# that the crossbar outputs have inside the partition. The top's PHY inputs keep their strip buffers, which
# buffer_ports leaves alone.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L

# SCAN OUTPUT BUFFERS
# A chain's last flop would drive its scan output directly, so each scan output that no buffer drives yet
# gets one of its own beside its pin, with the port alone on its output. Timing repair would take it out
# again as a needless buffer, so the port's net is kept as it is. Kept itself, the buffer stopped
# repair_design, which buffers a net's loads together (RSZ-3006).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_out* [$bterm getName]] || [llength [$net getITerms]] == 0} {
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}] 0]
  if {[llength [$net getITerms]] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set port_net [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
}
global_connect

join_fences
detailed_placement

# ELECTRICAL REPAIR
# Scan enable and test mode are held by case analysis in the functional SDC, which leaves their nets out
# of repair: scan_en reached 5,152 pins on one net. They are repaired as free inputs, and held again
# afterwards.
repair_tie_fanout -separation 0.54 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.54 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

# A level may cap fanout here. Neither the Liberty nor the SDC limits it, and two receive queue nets of
# the partition kept 88 and 100 loads to the end, where the ECO read their slew under the limit and the
# final report read 334.6 ps (phy-route-7).
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
join_fences
detailed_placement

# SETUP REPAIR AT SS
# Gates are not cloned: a clone of a clock gate of the top's crossbar took four of its registers, 137 um
# apart, off the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_gate_cloning
global_connect
join_fences
detailed_placement
optimize_mirroring

estimate_parasitics -placement
source flow/report.tcl
write_db $results/place.odb
