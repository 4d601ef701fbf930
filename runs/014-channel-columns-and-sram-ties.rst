Channel columns by unit, and shared SRAM ties
=============================================

Run 012 left the partition overflowing at global route, with about 1,300 nets across each accumulator bank.
This run changed the synthesis, the columns and the SRAM tie cells, and judged each change at global placement or global route.
Every figure here comes from ``make global-route-bhs_channel`` on this commit's flow, except where a row names a scratch copy.

Hierarchical synthesis and unit fences
--------------------------------------

Flat synthesis renames every gate, so only registers told which unit a cell belonged to, and the column fences of run 012 cut cones in half.
``flow/synth.tcl`` now keeps the partition's hierarchy through mapping (``read_slang --keep-hierarchy``) and flattens after it, so every cell carries its instance path (``u_correlators._12_``).
It costs cross-boundary optimization: the partition maps to 18,444 cells against 17,323 flat, 339,692 um2 of standard cells against 331,279.
The top keeps flat synthesis, where the same change took it from 7,901 to 9,598 cells for no gain, since its logic is fenced as a whole.

Counted from the partition's instance ports, the detector shares 268 bits with prediction, commands and dwell control, and commands shares 463 with dwell control and prediction.
With an east logic column for the detector and the endpoints, those nets cross both banks.
Bank 1 now stands at the east edge, every unit but the read-add-write (``u_accumulator``) is fenced into the west column during global placement, and the read-add-write into the middle column.
The fences are removed after global placement: the detailed placer treats a fence as closed to cells outside its group, and 1,154 buffers that the place stage's repair inserted beside fenced cells could not be legalized (DPL-0036).

.. list-table::
   :header-rows: 1

   * - Global placement
     - Nets across bank 0
     - Nets across bank 1
   * - run 012, flat, east logic column
     - 1,265
     - 1,314
   * - this run, units fenced, bank 1 at the east edge
     - 204
     - 0

The die is re-derived from the new partition size.
With 68 um channels the die came out 5.27:1 with a hierarchical top and 5.15:1 with a flat one; with 76 um channels the partition is 1,121.28 x 945.00 um and the die 5,155.68 x 1,031.94 um, 5.00:1.

SRAM ties
---------

Global routing still overflowed: 22,733 with the advised adjustments (0.65, 0.5, 0.15, 0.15), 7,812 of it outside the SRAMs, mostly in the south third of the banks and the middle column.
The congestion report named buffer and tie nets there, and the database held 1,100 tie cells, with a median of 370 um between a tie cell and its pin.
The SRAM wrappers tie off 717 BIST, mask and delay pins, and ``repair_tie_fanout`` gives each pin a tie cell; the placer, which cannot put a cell over an SRAM, left them at the ends of the columns, and their wires ran along the bank edges that the read-add-write needs.

``tie_sram_pins`` (``flow/lib/floorplan.tcl``) now gives each run of up to eight tied pins of one kind a shared tie cell beside the pin edge, after ``repair_tie_fanout``: 93 tie cells serve the 717 pins, and 717 single-pin cells are removed.
The top does the same for its two SRAMs, and its ties are made before the fence is drawn.

We also tried removing every power via over the SRAMs, to test whether the grid's via stacks onto the supply bars were what kept the global router off Metal5 there. Metal5 resources rose only from 268,476 to 270,999, so they are not: the router takes no Metal5 over the SRAMs whatever the grid does.

.. list-table::
   :header-rows: 1

   * - Global route (middle column, adjustments on Metal2 / Metal3 / Metal4 / Metal5)
     - Overflow, over SRAMs / elsewhere
     - Total
   * - 80 um, 0.65 / 0.5 / 0.15 / 0.15, tie per pin
     - 14,921 / 7,812
     - 22,733
   * - 120 um, 0.4 / 0.3 / 0.1 / 0.1, tie per pin (scratch copy)
     - 9,000 / 4,707
     - 13,707
   * - 80 um, 0.4 / 0.3 / 0.1 / 0.1, shared ties
     - 3,349 / 1,106
     - 4,455
   * - 120 um, 0.4 / 0.3 / 0.1 / 0.1, shared ties (scratch copy, then rebuilt here)
     - 1,043 / 296
     - 1,339

Of the 1,339, 944 lie in cells of zero capacity, at the SRAM edges where the pins are reached on Metal2 against its preferred direction.
The middle column is therefore 120 um wide, against about 80 in the plan: Metal2 and Metal4 are its only vertical layers, and the read-add-write's 200 nets to the west column must reach the channels above and below the banks through it.
