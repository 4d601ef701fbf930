Channel, strings of repair buffers
==================================

After the channel was made taller (run 004), ``make place-bhs_channel`` ended with ch_clk at -0.269 ns, worse than before repair on that path. The worst path ran through the prediction's frequency adder into 23 single-fanout buffers in series::

    0.325    4.338 ^ _19387_/Y (sg13g2_o21ai_1)
    0.206    4.544 ^ rebuffer8384/X (sg13g2_buf_1)
    ...
    0.119    6.807 ^ rebuffer8361/X (sg13g2_buf_1)
    0.000    6.972 ^ u_prediction.load_next_frequency[16]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
            -0.269   slack (VIOLATED)

``repair_timing`` had strung them while buffering a side load and then could not remove them. The place step now removes every repair buffer that drives only another repair buffer, and runs a second setup repair without buffering. ``remove_buffers`` is given an explicit list, and is skipped when the list is empty, because with no names it strips every buffer in the design.

.. list-table::
   :header-rows: 1

   * - Placed, slow
     - ch_clk WNS (ns)
     - ch_clk TNS (ns)
     - repair buffers removed
   * - before setup repair
     - -0.396
     - -4.29
     -
   * - one repair pass
     - -0.269
     - -0.336
     - 0
   * - repair, chains removed, repair without buffering
     - -0.042
     - -0.125
     - 86

The last run of the current RTL removed 85 such buffers and ended at -0.051 ns (run table).
