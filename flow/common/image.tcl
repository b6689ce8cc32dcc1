read_db $::env(IMAGE_DB)

# Supply straps are hidden so that the SRAMs, cells and pins show.
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
