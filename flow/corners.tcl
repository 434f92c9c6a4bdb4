set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# CORNERS
# Setup is repaired at SS and hold at SS and FF in one session. The kit's memories have one view, which
# both corners read.
define_corners ss ff
foreach corner {ss ff} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA INVBUF SIMPLE SEQ} {
      set pattern $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*
      read_liberty -corner $corner [lindex [lsort [glob $pattern]] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block_lib $::env(BLOCK_LIBS) {
    read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $block_lib]
  }
}

# CELLS KEPT FROM REPAIR
set dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */DFFHQN* */DFFASRHQN* */DFFL* */DHL* */DLL*}
set_dont_use [get_lib_cells $dont_use]

# PARASITICS
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and M6 at 12 to 19.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
