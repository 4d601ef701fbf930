# ROOT
# The tree hangs below the root gate, which sits in the middle column at the
# north end. IHP's Liberty allows a fanout of 8 on every net, clocks included,
# so leaf clusters hold at most 8 sinks.
# Leaves are driven by sg13g2_buf_4 because sg13g2_buf_16 leaves, the tool's
# own choice, cost a sixth more cell area and gave no better skew. The tree
# has no sg13g2_buf_16 at all: offered it, the builder used it at every level
# of the gated branches, 788 cells and 8% of the partition's cell area, for
# latency and skew within 0.05 ns (run 022).
# Dummy loads are left out, since they serve no function.
clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_buffer sg13g2_buf_4 \
  -distance_between_buffers 100 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
