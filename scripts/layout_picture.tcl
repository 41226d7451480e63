# Layout picture of a routed database for the run records, without the
# supply grid, which would hide the cells and signal wires
read_db $::env(CHECK_DB)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CHECK_PICTURE)
