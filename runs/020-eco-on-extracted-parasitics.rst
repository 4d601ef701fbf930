ECO on extracted parasitics, and the partition's reset trees
=============================================================

Run 019 left the top at -2.858 ns of setup after its ECO, with slew up to 4.2 ns, 464 fF of load and 28 antenna nets, although the ECO had started from +2.065 ns.
This run found why, rebuilt the ECO stage, and tried it on run 019's routed databases before the closure rebuild.

The ECO timed pin loads only
----------------------------

The ECO called ``extract_parasitics`` and then timed and repaired at once.
OpenROAD keeps the extracted network out of the timer until the SPEF is read back, so every repair saw the pins' loads and no wire.
A register-to-SRAM path of the top shows it, read in the same session before and after reading the SPEF back:

.. code-block:: text

   before: _09217_/Y (sg13g2_a22oi_1)  cap 0.003 pF   hold slack -0.738 ns at slow
   after:  _09217_/Y (sg13g2_a22oi_1)  cap 0.064 pF   hold slack +0.629 ns at slow

With the wires in place, run 019's routed top had setup -0.824 ns on 17 endpoints (``ahb_hrdata``) and a few hold misses of at most -0.058 ns, not +2.065 ns and about 100 hold misses of up to -0.738 ns.
The 228 hold buffers and the setup repair of run 019 answered a timing that did not exist, and the four full reroutes that followed made it worse.
The same mistake explains the disagreement between the flow's final timing and sign-off's that run 019 noted.

Extraction in a session of its own
----------------------------------

Reading the SPEF back is not enough on its own: a detailed route in the session that had extracted stopped on dozens of nets,

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2758.08, 326.55) end=(2758.56, 332.165), layer Metal2 on net u_merge.u_log.u_macro_tie_17_net

while the same incremental route without the extraction reported 4 markers after its first pass.
``flow/extract.tcl`` now extracts a routed stage in a session of its own, with the cut resistances that sign-off sets, writes the SPEF and reports the stage.
The ECO reads that SPEF, repairs, routes incrementally only the nets of changed cells (and those on the level's ports and the partitions' pins, whose wires the router could not read back, DRT-1010), and repairs antennas on the diodes' nets alone.
Each level runs two rounds, the second timed on the wires that the first routed.

What repair could not do
------------------------

On the top, the failing paths run through gates that the kit has in one size only (``sg13g2_nand4_1``, ``sg13g2_a221oi_1``), each on 60 to 100 fF of wire.
With extracted parasitics repair_timing cannot buffer (``RSZ-0075 makeBufferedNet failed``) and cannot size them, so one round reached -0.413 ns and a second -0.373 ns.
The ECO now puts a ``sg13g2_buf_8`` beside the driver of every net longer than 120 um on a failing path whose driver is a size-1 cell (``flow/lib/long_wires.tcl``): 49 buffers in the first round, after which the top met setup at +0.008 ns in the flow.
The same holds for slew and load, so a net that breaks either limit, tightened by 10%, gets a buffer beside its driver too.

Sign-off's partial run on that top found two more things:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.42747 ns (at least 0), ahb_haddr[4] to u_merge.u_log.u_macro/A_MEN; 36 of 5527 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_report_receiver2.u_recv.data_reg[11]$_DFFE_PN0P_/Q 374 fF (at most 300)

The first is a port budget.
The constraints count each port's delay from the register nearest the clock's mean arrival, and pick that register when they are read; the flow read them before the parasitics, so it picked a register 0.19 ns earlier than sign-off's.
The ECO, the extraction stage and the final stage now read the constraints again after the SPEF.
The second is the overloaded-net case above.
In the same run, routing and antennas passed, with no router marker and no antenna net, and the stop controllers' clocks, re-balanced on the routed tree (16 buffers), came within the partition's arrivals (``ch_clk0`` top registers 2.573 to 2.606 ns, against 2.214 ns in run 019).

.. list-table::
   :header-rows: 1

   * - Database of run 019, ECO as
     - Setup at slow (flow)
     - Hold at fast (flow)
     - Markers, antenna nets
   * - run 019, pin loads only (partition)
     - -0.045 ns (extracted, before)
     - +0.026 ns
     - 0, 2
   * - this run, one round (partition)
     - +0.300 ns
     - +0.057 ns
     - 0, 0
   * - run 019, pin loads only (top, as sign-off read it)
     - -2.858 ns
     - +0.006 ns
     - 0, 28
   * - this run, one round (top)
     - -0.843 ns
     - +0.049 ns
     - 0, 0
   * - this run, two rounds with long-wire buffers (top)
     - +0.008 ns; sign-off -0.427 ns (port budget, see above)
     - +0.051 ns
     - 0, 0

Partition: reset trees and SRAM read registers
----------------------------------------------

``rst_n`` and the datapath reset behind the stop hold's gate are now built at placement as balanced trees (``flow/bhs_channel/reset_tree.tcl``): the port buffer, then clusters of at most eight registers by recursive bisection, one buffer per cluster, four levels to every register.
Measured on the partition with the first RTL of this run at the clock tree stage, the insertion from the port fell from 2.22 to 1.77 ns at slow and the spread of arrivals from 1.55 to 0.27 ns; recovery went from +0.03 ns (-0.085 ns on 20 endpoints with global-route parasitics) to about +0.5 ns, with removal at fast +0.28 ns or more.
Timing-driven global placement had already buffered the port net in the rebuild, so the script removes those buffers first.
The tree's leaves were then made one size smaller (``sg13g2_buf_4``) to give back about 4,300 um2 of cell area.

Every SRAM read data pin of the partition drives exactly one register.
The floorplan now places and locks that register beside its pin, within 31 um, since global placement had left some 350 um away (78.5 fF against the pin's 64 fF in run 019).

Not checked here
----------------

The partition's routed timing, recovery and utilization with these changes, and the top on them, are measured in the closure run (run 021).
The scratch sign-off run on run 019's top did not stream a new GDS, so its LVS and DRC results are not valid and are not reported.
