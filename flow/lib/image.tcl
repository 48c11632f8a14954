# Picture of the placed block: cells and pins, with the grid hidden
set out $::env(OUT)

read_db $out/placed.odb
save_image -width 600 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $out/placed_full.png
