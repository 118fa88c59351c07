r08 Whole sign-off run on the routed layout
===========================================

The whole sign-off command ran with ``--record`` on the layout of commit 4aad822 (port buffers, the clock-mux register buffers, the ECO's slew repair and the grid of r07_power_grid), in 26 minutes.
The verdict was SIGNOFF OPEN: 27 checks passed, drc is open on its pending row, and frozen, antenna (the kit has no rules), rebuilt, levels, faults and record (first recording) had nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - r06_first_signoff
     - r08
   * - setup slack, worst (func_a, SS)
     - +123.9 ps
     - +108.1 ps
   * - setup slack, func_b and shift at SS
     - +347.3 and +779.2 ps
     - +339.1 and +740.6 ps
   * - hold slack, worst (FF)
     - +8.2 ps
     - +7.6 ps
   * - clock latency and skew at the registers
     - 223 and 20.2 ps
     - 228 and 14.6 ps
   * - port skew
     - 12.9 ps
     - 8.6 ps
   * - static drop, worst net
     - 9.34 %
     - 1.71 % (11.9 mV)
   * - power at the workload
     - 104.0 mW
     - 104.5 mW
   * - placed cells, utilization
     - 57,453, 58.5 %
     - 57,865, 58.6 %
   * - router violations
     - 0
     - 0
   * - DRC markers in judged rules
     - 488 (M7.W.2)
     - 350 (244 M8.L.1, 106 M8.S.1)
   * - mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The DRC lines of the report:

::

   OPEN  drc  fail rule/M8.L.1: 244 of 'Minimum feature length of M8 : 40nm' at (134.52, 74.95) ...
              fail rule/M8.S.1: 106 of 'Min. spacing between two M8' edges, when both edges are >= 80 nm : 40nm' at (201.69, 32.56) ...

The deck ran on 85 of the die's 425 windows, so the markers in the whole die are about five times as many.
They lie where an M8 strap of the grid narrows around a via stack of the other net.
The two mutants that survive change nothing that the ports show (the runs record on forwarding lists the reasoning).
