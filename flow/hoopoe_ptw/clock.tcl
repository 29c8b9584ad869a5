# clock trees
# Both trees are built of LVT buffers and routed on M5 and above. The kit's clock wire estimate is nearly
# three times M5's resistance, which would size the tree for wires that it will not have.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_size 24 -max_skew 40
