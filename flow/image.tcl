read_db $::env(RESULTS)/$::env(STAGE).odb

# cells, macros, pins and the M7 bands, without the supply grid
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS)/$::env(STAGE).png
