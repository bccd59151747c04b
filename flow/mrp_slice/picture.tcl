# Placed slice as a picture: SRAMs, cells and pins, without the power grid

read_db $::env(SLICE_PICTURE_DB)
save_image -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(SLICE_PICTURE)
