r14 SIGNOFF PASS with the timed scan enable and the locked outline goal
=======================================================================

The whole sign-off command ran on the layout built from commit 7cb8a62 (scan_en timed in ``shift``, the scan-enable tree, the router's options in hooks) with the limits as locked now, including the outline goal on ``die_area_um2``, and with ``--record``, which wrote ``runs/signoff.csv``.
It took 23.5 minutes and gave **SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has no rules), rebuilt, levels, faults and record (written, not compared) had nothing to judge.
A first whole run on the r10 layout had passed every check it reached before it was stopped by running out of memory next to a bench run; nothing of it is used here.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=38457 ... power_mw=104.08 period_ns=1 setup_slack_ns=0.038204 hold_slack_ns=0.007547 ...
   SIGNOFF PASS eutin_es: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: r14_routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - r09_signoff_pass
     - r14
   * - setup slack at SS, func_a, func_b, shift
     - +107.8, +342.3, +740.6 ps
     - +38.2, +315.8, +757.5 ps
   * - hold slack, worst (FF)
     - +7.8 ps
     - +7.5 ps
   * - static drop VDD and VSS
     - 1.63 % and 1.85 %
     - 1.63 % and 1.85 % (12.9 mV)
   * - power at the workload (TT)
     - 104.5 mW
     - 104.1 mW, 75.5 mW of it in the macros
   * - placed cells, utilization
     - 57,854, 58.6 %
     - 58,089, 58.5 %
   * - die area (goal 38,450 to 38,465 um2)
     - 38,457.1 um2
     - 38,457.1 um2
   * - DRC markers in judged rules, router violations
     - 0, 0
     - 0, 0
   * - bench runs, mutants caught (all, control)
     - 10, 93.3 % and 100 %
     - 12, 93.3 % and 100 %
   * - line and branch coverage
     - 99.4 % and 99.2 %
     - 99.4 % and 99.2 %

The own scripts ran on the same layout (``make handoff RUN=r14`` and the own checks of ``make signoff``), all passing, and each failing case failed as it must:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make insertion``
     - ``clk_es`` insertion 222.3 to 240.3 ps, modes 1.3 to 1.4 ps apart, skew 16.7 ps
   * - ``make scan-enable``
     - last scan-enable pin 455.5 ps after the port, worst slew 165.5 ps
   * - ``make clock-switch``, ``clock-switch-netlist``
     - shortest phase 500 ps, 432 beats read back (zero delay)
   * - ``make clock-switch-timed``
     - no window phase under the steady state at SS and FF, 0 timing-check violations, 432 beats read back (r11_clock_switch_timed)
   * - ``make checks``
     - scan shift through 8 chains of 1,399 or 1,400, no output unknown after reset (RTL and routed netlist), SLVT 1.06 % of cells
   * - ``make check-floorplan``
     - die and core 1.5002:1, 53.92 % at the floorplan, macros, pins and layers as planned
   * - ``make model``
     - both protocol models, no error

The setup slack fell by 70 ps against r09, on one path of the allocator that the tree did not touch (r10_scan_enable); it stays positive and nothing was changed for it.
Hold stays thin at FF (+7.5 ps on a scan chain link); the flow's own estimate of the same path reads about 20 ps more, because it reads hold at FF with the slow corner's clock latency in part.
Not run here: ``--release`` (the release run follows on a clean checkout).
