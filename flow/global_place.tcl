set results $::env(RESULTS)
set stage global_place
read_db $results/grid.odb
source flow/views.tcl
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# CONSTRAINTS
# Warnings while the SDC is read (a name that matches nothing) are kept for the flow check. The functional
# SDC holds scan enable low, so repair works on functional paths; the shift mode times the chains at 10 ns.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]

# PLACEMENT
# The top's band holds its cells at about 7% utilization. At a density of 0.6 the crossbar packed into
# blobs over the partitions' pins, and global routing cleared their overflow only by detours of 300 um on
# M2 and M3, which cost 800 ps. There the target density is lower and the placer inflates congested cells.
if {$::env(PLACE_ROUTABILITY)} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}
global_connect

# FENCES
# A level may fence cells once they have places (the top's south strip).
if {[file exists flow/fences_$::env(DESIGN).tcl]} {
  source flow/fences_$::env(DESIGN).tcl
}

# SCAN CHAINS
source flow/scan_stitch.tcl

estimate_parasitics -placement
source flow/report.tcl
write_db $results/global_place.odb
