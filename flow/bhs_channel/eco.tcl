# SETUP MARGIN
# Flat timing with the kit's own Liberty, about 2% slower than the flow
# platform's copy that the flow and sign-off read, missed by 0.087 ns inside
# each partition where the partition alone had +0.102 ns (run 022). The ECO
# therefore repairs setup to a quarter of a nanosecond.
set eco_setup_margin 0.25
