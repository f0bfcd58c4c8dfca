# Layout picture of a database: LAYOUT_DB in, LAYOUT_PNG out
read_db $::env(LAYOUT_DB)

# Cells and the upper metal only, so that placement stays readable
save_image -width 900 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} -display_option {Layers/V2 false} \
  -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
  -display_option {Layers/V3 false} -display_option {Layers/V4 false} \
  $::env(LAYOUT_PNG)
