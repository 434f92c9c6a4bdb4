set results $::env(RESULTS)
read_db $results/final.odb
source flow/views.tcl
read_sdc constraints/flexe_shim_model.sdc

# PARASITICS
# The routed top is timed on its extracted wires with its tree propagated, so that each clock tree path
# of the model carries the top's insertion delay. The partitions are timed by their models of the same
# corner.
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set name flexe_shim_[string tolower $corner]
write_timing_model -library_name $name -cell_name flexe_shim $::env(VIEWS)/$name.lib
source flow/model_derates.tcl
fold_derates $::env(VIEWS)/$name.lib constraints/flexe_shim_func.sdc 0.0 0.0
puts "timing model: $name"
