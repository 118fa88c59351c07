r05 Placement at 1.0 GHz
========================

This run is the flow of ``make ci`` on a clean checkout of commit 201510d: synthesis, floorplan, power grid, scan swap, global placement, scan stitch, detailed placement and one setup repair pass, timed in func_a at SS with the derates and uncertainty of the constraints and wires estimated from placement.

.. image:: r05_place.png

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells and registers
     - 50,496 and 11,235 (2.0 % SLVT)
   * - die and core
     - 240.192 x 160.110 um and 233.712 x 155.790 um
   * - utilization at the floorplan
     - 53.92 %
   * - placed cells, taps and macros aside
     - 54,317
   * - worst setup slack, after legalization
     - +23.4 ps, at ``u_trib.entries[170][7]``
   * - worst setup slack, after repair
     - +126.1 ps, TNS 0
   * - global route estimate
     - 855 mm of wire, 1.8 % of the die above detailed-route capacity, worst 115 % at (189, 157) on the north edge
   * - scan
     - 8 chains, 12,038 scan flops
   * - equivalence
     - placed netlist equal to the synthesized one, scan held off (strict, register by register, 5 s); the synthesized netlist equal to the RTL

The worst paths after legalization are the tributary table's entry updates, which take the W2 and R3 updates of one cycle together.
No path is within 5 % of the period after repair, so no RTL change was made for timing.
The placed design was then held to the floorplan and scan targets by the project's floorplan check, which passed, and its constraints by the early sign-off (lock, taps, constrained, exceptions and sdc all passing).

Not judged here: hold, the clock tree, routing, and the fast corner.
