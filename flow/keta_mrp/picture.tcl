# Placed top as a picture: slices, cells and pins, without the power grid

read_db $::env(TOP_PICTURE_DB)
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Scale bar} true} $::env(TOP_PICTURE)
