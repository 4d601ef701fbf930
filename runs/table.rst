Runs
====

Setup is the worst slack at slow with OCV and the functional constraints, hold the worst at fast, both with ideal clocks and placement parasitics. Overflow and DRC figures come with routing. Area is placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - bhs_channel
     - placement, 40 um channels
     - -0.017 (scan_en)
     - -0.135
     - -0.153
     - not routed
     - not routed
     - 358,300
   * - 003
     - bhs_channel
     - placement, 68 um channels, one repair pass
     - -0.269
     - -0.336
     - -0.118
     - not routed
     - not routed
     - 357,987
   * - 003
     - bhs_channel
     - placement, buffer chains removed
     - -0.042
     - -0.125
     - -0.138
     - not routed
     - not routed
     - about 359,000 (46.6%)
   * - current
     - bhs_channel
     - placement, scan chains stitched
     - -0.051
     - -0.142
     - -0.134
     - not routed
     - not routed
     - 358,945
   * - 006, current
     - bhs_top
     - placement, partition models estimated
     - +0.227 (ch_clk2), +0.406 (fab_clk)
     - 0.000
     - -0.828
     - not routed
     - not routed
     - 231,164
