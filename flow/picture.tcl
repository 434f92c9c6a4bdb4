# LAYOUT PICTURE
# The documents' pictures of the routed levels (doc/images/DESIGN_final.png), written by make pictures
# from the final database. Supply wires are hidden, so that the cells, macros and signal routes show.
read_db $::env(RESULTS)/final.odb
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
