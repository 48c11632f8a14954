# Top clock trees

# clk_core reaches the top's flops, the eight SRAM clock pins and the six
# tile clock pins. The tree builder takes each tile's insertion delay from
# the max_clock_tree_path of its timing view, so the top's flops are
# balanced against the tiles' own registers. Buffers stand only in the
# centre, so the far tiles hang on long Metal5 wires across the near ones;
# 100 um between buffers keeps the trunks inside the centre short.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -distance_between_buffers 100 \
  -repair_clock_nets
