# Picture of the block at one stage (STAGE, placed by default): cells, pins and
# signal wires, with the supply layers hidden
set out $::env(OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]

read_db $out/$stage.odb
save_image -width 600 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  $out/${stage}_full.png
