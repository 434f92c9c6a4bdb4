read_db $::env(RESULTS)/$::env(VIEW_STAGE).odb

# ABSTRACT
# The top sees the block's outline, pins and every layer that it uses.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
