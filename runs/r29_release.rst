r29 Release 3.0, the whole make signoff on one commit
=====================================================

Run r29_release was one ``make signoff SIGNOFF_FLAGS=--release RUN=r29_release`` on a clean clone of commit b03e47d with an empty build folder, on the 15-core machine.
It rebuilt release 3.0 to GDS and the hand-off views at both grades, rebuilt release 2.0's abstract from commit d290d74 beside the flow, ran the whole sign-off with the release bars for both configurations, and then every own check in ``make signoff`` with its failing cases, gate activity, the RTL change proof and both models among them.
It ended with exit status 0 after 3 h 02 min (peak 13.8 GB).
The flow to the hand-off took 18 min, each sign-off run 67 min with its planted faults (15 and 12 min of them), and the own checks 30 min.

The DEF and the netlist are byte for byte those of runs r26_two_grades and r27_release.
The GDS differs from r27's only in the dates of its library and structure headers (245 of 13,960,791 records, all BGNLIB or BGNSTR), so every figure below equals r27's.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       19 of 19 items passed, 874 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=92.618 period_ns=1 setup_slack_ns=0.14193 hold_slack_ns=0.009683 ... logic_power_mw=16.948
   SIGNOFF PASS eutin_es_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       19 of 19 items passed, 718 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=101.47 period_ns=0.909 setup_slack_ns=0.059821 hold_slack_ns=0.009683 ... logic_power_mw=18.461

.. list-table::
   :header-rows: 1

   * - figure
     - ``eutin_es`` (1.0 GHz)
     - ``eutin_es_1100`` (1.1 GHz)
   * - setup, func_a at SS
     - +141.9 ps
     - +59.8 ps
   * - hold at FF
     - +9.7 ps
     - +9.7 ps
   * - power, logic power
     - 92.62 mW, 16.95 mW (goal 19.0)
     - 101.47 mW, 18.46 mW (goal 20.9)
   * - worst drop (VSS)
     - 9.83 mV (1.40 % of 0.70 V)
     - 10.80 mV (1.54 % of 0.70 V)
   * - mutants
     - release 1.0's two survivors, as in r27
     - the same draw
   * - DRC, LVS
     - 0 markers in the judged rules (85 of 425 windows), LVS clean
     - the same GDS

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - 0 failed; both failing cases failed as they must
   * - insertion, modes, skew
     - 292.2 to 338.9 ps, 2.7 ps, 46.7 ps over 11,177 sinks; the four failing cases failed
   * - scan shift, reset
     - 8 chains of 1,404 or 1,405 flops shifted through; 9 outputs known after reset on the RTL and the routed netlist; the cut chain and the missing reset failed
   * - SLVT share, utilization
     - 6.07 % of 60,588 cells; 59.12 % of the core; the SLVT case failed
   * - ``scan_en`` tree
     - last pin 1,032.4 ps after the port, 315 tree cells, worst slew 182.3 ps
   * - spares
     - 576 spares and 36 ties, 0 used; the driving spare failed
   * - per-group power
     - each group at its RTL count (4,224, 3,584, 1,024, 512); the cut line, the empty group and the half group failed
   * - LEF against release 2.0's
     - equal, 0 supply shapes differ; the moved pin, the widened strap and the cut, unreadable and missing LEFs failed
   * - clock switch, 1.0 GHz
     - 500/500 ps on the RTL and the netlist, 432 beats; with SDF 504/496 ps at SS and 502/498 ps at FF in every window as in the steady state, 0 timing-check violations; the 600 ps limit and the glitch failed
   * - clock switch, 1.1 GHz
     - steady ``clk_sys`` 454/455 ps, shortest ``clk_es`` 454/455 ps, 432 beats; with SDF 458/451 ps at SS and 456/453 ps at FF, 0 timing-check violations; the glitch and the run at the wrong grade failed
   * - locked bench at 0.909 ns, RTL and routed netlist
     - 10 of 12, ``restart`` and ``neighbour_switch`` failing inside the bench as listed; the run at 1000 ps failed
   * - neighbour switch with traffic
     - the failing case lost or repeated a beat, as it must
   * - gate activity
     - 308 gates, idle, selective and command windows clean; the four held-open cases failed
   * - RTL change proof
     - both units proved; both damaged units failed
   * - models
     - both without error

Each failing case failed for its own reason.
