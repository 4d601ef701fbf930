Partition height for a 5:1 die
==============================

The partition's width follows from its area once its height is set, and its height is the SRAM column (784.48 um) plus the channels above and below it. The first floorplan used 40 um channels, which gave a partition of 1,175.04 x 873.18 um. The top region's own area then set the die, and it came out too long.

We sized both levels together from the synthesis of each. The partition's core area is 1.2 x (326,870 + 6,891) / 0.52 + 243,022 = 1,013,240 um2, with 6,891 um2 allowed for hold chains. The top region's is 1.2 x (210,233 + 2,776) / 0.52 + 142,669 = 634,228 um2. The south strip (about 60 um) and the ports above the partitions (20 um) add to the height, and the gaps between channels 0 and 1 and between 2 and 3 are 20 um. The rows below were computed from these figures, except the one at 68 um, which is the floorplan as built.

.. list-table::
   :header-rows: 1

   * - Channel above and below the SRAMs (um)
     - Partition (um)
     - Die (um)
     - Aspect
   * - 40
     - 1,175 x 873
     - 5,415 x 963
     - 5.62:1
   * - 60
     - 1,122 x 915
     - 5,174 x 1,005
     - 5.15:1
   * - 68
     - 1,107 x 930
     - 5,107 x 1,017
     - 5.02:1
   * - 80
     - 1,077 x 953
     - 4,972 x 1,043
     - 4.77:1

We took 68 um. The top's floorplan then measured 5,107.20 x 1,016.82 um (5.02:1), with a top region 628.80 um wide and a south strip of 56.70 um. The strip height comes from the nets that the floorplan counts between channels 0 and 1 and the rest of the top, other than their stop controllers (139 nets), at 60% of the Metal3 and Metal5 tracks (48.7 um), plus two rows for the stop controllers.

The two levels' utilizations, measured after placement, are 46.6% in the partition and 26.2% over the whole top core, strip and margins included. The partition's will rise with the clock tree and hold chains toward the 52% target. The top's figure is not a target.
