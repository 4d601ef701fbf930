# ROOT AND LEAVES
# IHP's Liberty allows a fanout of 8 on every net, clocks included, so leaf
# clusters hold at most 8 sinks. Clusters of up to 150 um fill to 8 sinks
# where 50 um left 4 on average, and an sg13g2_buf_2 drives such a leaf at
# well under the 150 ps clock slew limit. The branches of every tree, the
# gated ones included, are sg13g2_buf_4: the builder otherwise roots each of
# the 61 gated subtrees and its first branches in sg13g2_buf_8, 464 cells of
# run 023. Clock gates are clustered by eight, as registers are, so that
# fewer branches reach them. Dummy loads are left out, since they serve no
# function.
clock_tree_synthesis \
  -root_buf sg13g2_buf_4 \
  -tree_buf sg13g2_buf_4 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -sink_clustering_buffer sg13g2_buf_2 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 300 \
  -distance_between_buffers 200 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# BALANCE
clone_clock_drivers 8
split_clock_fanout 8
estimate_parasitics -placement
trim_delay_buffers 0.45
