r06 First whole sign-off run
============================

The whole sign-off command ran on the first routed layout (commit f847bb5, the flow of ``make gds``) in 22 minutes.
Checks that passed, apart from rows of the pending list that had nothing left under them: lock, design, bench, coverage, mutants, size, structure, crossings, equiv, rtl, gatesim, placement, macros, grid, routing, antenna, power, lvs, corners, parasitics, slack, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +123.9 ps (func_a, SS)
   * - hold slack, worst mode and corner
     - +8.2 ps (FF)
   * - clock latency and skew
     - 223 ps and 20.2 ps
   * - placed cells, utilization
     - 57,453, 58.5 %
   * - power at the workload
     - 104.0 mW, 75.5 mW of it in the macros
   * - router violations
     - 0

What failed, with the sign-off report's lines:

::

   OPEN  clocks   fail tree/func_a: clk_otl, clk_sys: drives 7 registers with no tree between
   OPEN  electrical   fail slew/func_a/SS: 1 pins over; worst hold9587/Y 0.4994 ns (at most 0.32)
   OPEN  drc      fail rule/M7.W.2: 488 of 'Max. horizontal width of M7 : 640nm' at (134.19, 74.18) ...
   OPEN  ir       fail drop/VDD: 6.4237 % (at most 2), 45 mV at u_wctx.u_macro (35.96, 19.104)
                  fail drop/VSS: 9.3406 % (at most 2), 65.4 mV at u_rctx.u_macro (204.232, 18.72)
   OPEN  record   runs/signoff.csv has no row for eutin_es

The seven clock-mux flops on each port clock sat on the port net beside the ICG with no buffer between, so they now get a buffer of their own after the tree, off the ICG branch.
The slew and capacitance miss was a weak hold buffer placed beside its driver and driving 130 um of wire to a bank data pin, which the ECO stage did not look for; it now repairs slew and capacitance with a 20 % margin.
The next check of the electrical group then showed 60 ports that meet logic with no buffer, so every port now gets a buffer at placement.

The drop is highest at the two-port macros on the south edge.
Note that the command adds the locked 3.0 mW per bank and 1.5 mW per two-port macro to the macros' own Liberty power, which is 2.7 mW for a bank and 5.4 mW for a two-port macro at this workload, so each two-port macro counts about 6.9 mW against the requirements' 1.5 mW.
The M7 markers lie in the via stacks of the power grid.
Both are worked in the power grid record that follows.
