Channel SRAM pin access and supply
==================================

The rotated SRAMs have their Metal2 pins along one upright edge (east for bank 0 and the state SRAM, west for bank 1), with Metal1 to Metal4 blocked over the arrays. We ran the detailed router's pin access analysis (``pin_access``, Metal2 to Metal5) on the placed partition and counted the access points of every SRAM pin that has a net, tie-offs included.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - Pins with a net
     - Pins without an access point
   * - u_bank0
     - R90
     - 340
     - 0
   * - u_bank1
     - R270
     - 340
     - 0
   * - u_state_sram
     - R90
     - 342
     - 0

Every pin got exactly one access point, so the router has no second choice at these pins. We keep 8 um free of cells beside each macro, and the global router's congestion at the pin edges is the next thing to watch. The supply side is in run 002: every Metal4 supply bar of every SRAM at both levels takes a via stack from a TopMetal1 strap of its net, and ``check_power_grid`` finds both nets connected.

Not run yet: global and detailed routing, so no figure here says that the pins route cleanly.
