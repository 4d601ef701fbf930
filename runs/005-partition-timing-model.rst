Partition timing model for the top
==================================

The top is placed against an abstract of the placed partition: a LEF from ``write_abstract_lef -bloat_occupied_layers`` and a Liberty model from ``write_timing_model``, one corner per session. The first models came from the placed partition with no clock tree, and the top's hold check fell apart::

    0.000    0.000 ^ u_channel0/ch_clk (bhs_channel)
  -10.157  -10.157 v u_channel0/idle (bhs_channel)
            -10.045   slack (VIOLATED)

The model's clock pin carried ``min_clock_tree_path`` 10.55 ns and ``max_clock_tree_path`` 19.27 ns. Without a tree, the root gate drives 55 gates and 3,100 flops through unbuffered nets, and the model counted their delay as insertion. Setting the clock network ideal did not change the model.

The model session now builds a trial clock tree (``clock_tree_synthesis``, clusters of 8, ``sg13g2_buf_16`` root), which it does not save, and then writes the model. The abstract LEF keeps Metal1 to Metal5 blocked over the partition but drops the bloated TopMetal1 blockage, because the partition's only TopMetal1 shapes are its supply pins and the top routes north-south across the partitions on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Model
     - clock tree path, min / max (ns)
     - idle clock-to-output at slow (ns)
     - top hold, worst ch_clk at fast (ns)
   * - placed, no tree
     - 10.55 / 19.27
     - -9.64
     - -10.05
   * - placed, trial tree
     - 2.36 / 2.89
     - 3.82 to 5.13
     - -0.72

The models are estimates and are marked so wherever the top's figures are quoted. They will be written again from the partition's own tree once it is built. The remaining hold misses at the top are paths into the partitions' inputs and are left for the top's tree, which is balanced against the partition's latency.
