Channel power grid and SRAM supply pins
=======================================

The plan puts the partition grid on Metal5 (horizontal) and TopMetal1 (vertical), with Metal5 straps laid over the rotated SRAMs' Metal4 supply bars. We tried three grids on the first floorplan before settling.

Metal5 straps in the core grid, with followpins on Metal1 and TopMetal1 straps, stopped pdngen::

    [WARNING PDN-0178] Remaining channel (76.8000, 45.1400) - (236.1600, 60.7000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Followpins and Metal5 both run east-west, so pdngen finds no crossing between them and counts every row as unconnected. A second grid holding only the Metal5 straps built, but its straps and the core grid's via stacks overlapped on Metal5 in 241 places, so it shorted VDD to VSS. A macro grid with Metal5 stripes at the bars' own pitch (17.68 um for the 2P, 11.24 um for the 64x64) placed the stripes 6.6 um off the bars, and only 2 to 4 via arrays landed on each macro.

We kept the plan's other option. The core grid is Metal1 followpins and TopMetal1 straps (3.2 um wide, 50 um pitch per net), joined by stacked vias, and a macro grid drops stacked vias from every TopMetal1 strap onto every Metal4 bar of its net that it crosses. Metal5 then carries only the via landings and stays free for signals.

The first global placement then failed the supply check::

    [WARNING PSM-0039] Unconnected instance u_state_sram.u_macro/VDDARRAY! at location (13.767um, 435.920um).

The bars of ``VDD!`` cover only the pin side of each SRAM (38.8 um of its short side) and those of ``VDDARRAY!`` only the array side, so a strap must cross each part. On the 64 um wide state SRAM the one VDD strap missed the array side. The floorplan now reads each supply pin's extent from the macro LEF and slides each SRAM east or west, by less than half a strap pitch, until a strap of the right net lies fully across every supply pin. The state SRAM moved 1.92 um.

.. list-table::
   :header-rows: 1

   * - SRAM (level)
     - VDD bar rows reached (stacks)
     - VSS bar rows reached (stacks)
   * - u_bank0, R90 (partition)
     - 40 of 40 (120)
     - 40 of 40 (120)
   * - u_bank1, R270 (partition)
     - 40 of 40 (120)
     - 40 of 40 (80)
   * - u_state_sram, R90 (partition)
     - 68 of 68 (136)
     - 68 of 68 (68)
   * - u_sequencer.u_table, R90 (top)
     - 36 of 36 (108)
     - 36 of 36 (72)
   * - u_merge.u_log, R270 (top)
     - 68 of 68 (136)
     - 68 of 68 (204)

The counts are the stacks' Via4 arrays inside each macro outline on the current floorplans, grouped by bar. ``check_power_grid`` reports ``All shapes on net VDD are connected`` and the same for VSS after every placement, at both levels. The signoff grid and IR checks have not been run, since nothing is routed yet.
