set image_stage place
if {[info exists ::env(IMAGE_STAGE)]} {
  set image_stage $::env(IMAGE_STAGE)
}
read_db $::env(RESULTS)/$image_stage.odb

# Supply wires are hidden, so that the cells and macros show.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS)/$image_stage.png
