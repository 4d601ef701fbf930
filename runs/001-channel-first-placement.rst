Channel, first synthesis and placement
======================================

We ran ``make place-bhs_channel`` on the first channel RTL that linted, at the default ``LAGS = 16``, with 40 um channels above and below the SRAM column.

Synthesis (slow Liberty, ABC area script, clock gates inferred, every flop a scan flop) gave 16,618 cells: 16,615 standard cells of 325,277 um2 and the three SRAMs. Of these, 3,064 are ``sg13g2_sdfrbpq_1`` scan flops and 55 are ``sg13g2_slgcp_1`` gates (54 inferred, one root gate). That is within 3% of the 17,000 planned, so the size stands.

The floorplan came out at 1,175.04 x 873.18 um. Before setup repair the worst path was not functional::

    0* | ... |   -1.097 | ... | u_dwell.capture_q\[2\]$_DFF_PN0_/SCE

The flow leaves ``scan_en`` free so that shift paths are repaired too, and the functional constraints give it 3.64 ns of input delay. Its fanout of 3,100 scan enables then missed the period, although sign-off holds ``scan_en`` constant in both modes and never times it. Repair closed it with buffers, and the last failing endpoints were still on ``scan_en`` (-0.017 ns).

Fix: the flow now cuts paths from ``scan_en`` and ``test_mode`` with a flow-only false path and leaves their fanout to electrical repair. The constraint checks of the flow moved to one session per mode, reading the committed constraints as they are, so the cut hides nothing from them (run 006).

.. list-table::
   :header-rows: 1

   * - Placed, slow
     - ch_clk WNS (ns)
     - ch_clk TNS (ns)
     - hold at fast (ns)
     - cell area (um2)
   * - before setup repair
     - -1.097
     - -389.7
     - -0.153
     - 357,900
   * - after setup repair
     - -0.017
     - -0.135
     - -0.153
     - 358,300

The hold misses are SRAM data inputs (``u_state_sram.u_macro/A_DIN``, 0.37 ns required against 0.23 ns), as planned. They are left for the hold chains after the clock tree.
