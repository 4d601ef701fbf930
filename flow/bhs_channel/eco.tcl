# SETUP MARGIN
# Flat timing with the kit's own Liberty missed by 0.087 ns inside each
# partition where the partition alone had +0.102 ns (run 022), and a margin
# of a quarter of a nanosecond still left -0.010 ns on a path at +0.279 ns
# with the flow's copy (run 024): the two copies differ by cell and slew,
# not by a fixed fraction. The ECO now times the kit's copy itself as a
# corner (eco_extra_corners in setup.tcl), with the kit copy's partition
# slack equal to the flat figure to the picosecond on that path (run 024),
# and keeps a tenth of a nanosecond for what a round's new wires add.
set eco_setup_margin 0.1

# A register that the tree builder hung on a trunk of the tree gets a leaf
# buffer of its own (flow/eco.tcl, run 025).
set eco_trunk_sink_buffer sg13g2_buf_2
