r27 Release 3.0 from a clean checkout, and r28 its own checks
============================================================

Run r27_release was one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 11c2212 with an empty build folder.
It rebuilt release 3.0 to GDS and the hand-off views at both grades, rebuilt release 2.0's abstract from commit d290d74 beside the flow, and ran the whole sign-off with the release bars for both configurations.
Both gave SIGNOFF PASS.
It then stopped at the first own check, ``check-floorplan``, with exit status 2 after 2 h 22 min (peak 13.9 GB): the floorplan check reads the settings files line by line, and the conditional that set ``CLK_SYS_PS`` in ``flow/settings/common.tcl`` was an unparsed line.
CI on commit 5357ee7 stopped at the same line.

Commit 2f68262 made the settings plain values again (``clk_sys_ps`` = 909, which the constraints take where the environment sets no ``CLK_SYS_PS``); every session keeps its period.
Run r28_own_checks was a clean clone of 2f68262: ``make -j4 handoff`` rebuilt the layout in 25 min with a DEF and netlist byte for byte those of r27, and ``make -k`` of every own check in ``make signoff`` but ``lef-compare``, ``power-groups`` and ``power-groups-bad`` passed in 32 min with exit status 0.
Those three ran in the same folder on r27's outputs (the per-instance power tables of both configurations and release 2.0's abstract that r27 built), and passed.
No whole ``make signoff`` has run on 2f68262.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       19 of 19 items passed, 790 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       19 of 19 items passed, 755 s
   PASS  record       21 of 21 items passed, 0 s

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
   * - drop, VDD and VSS
     - 9.06 mV, 9.83 mV (1.29 %, 1.40 % of 0.70 V)
     - 9.94 mV, 10.80 mV (1.42 %, 1.54 % of 0.70 V)
   * - coverage, lines and branches
     - 99.4 %, 99.2 %
     - 99.4 %, 99.2 %
   * - mutants, all and control
     - 93.3 % (28 of 30), 100 %
     - the same draw
   * - DRC, LVS
     - 0 markers in the judged rules, LVS clean
     - the same GDS

The mutant draw left release 1.0's two survivors, ``u_sched.bank_we[1]`` stuck at 1 at a bank pin and ``c_trib == w_read_trib`` stuck at 0 in ``u_trib.w_entry``, which no port shows (the release notes, Release 1.0, Open points).
Every figure equals run r26_two_grades, whose layout r27 rebuilt with the same DEF and netlist.

Own checks (r28)
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock switch on the RTL and the netlist, 1.0 GHz
     - shortest phases 500/500 ps, 432 beats read back
   * - clock switch on the RTL and the netlist, 1.1 GHz
     - steady ``clk_sys`` 454/455 ps, shortest ``clk_es`` phases 454/455 ps, 432 beats
   * - clock switch with SDF, 1.0 GHz
     - SS: 504/496 ps at the mux in every window as in the steady state; FF: 502/498 ps; 0 timing-check violations
   * - clock switch with SDF, 1.1 GHz
     - SS: 458/451 ps at the mux in every window as in the steady state; FF: 456/453 ps; 0 timing-check violations
   * - locked bench at 0.909 ns, RTL and routed netlist
     - 10 of 12, ``restart`` and ``neighbour_switch`` failing inside the bench as listed
   * - insertion, modes, skew
     - 292.2 to 338.9 ps, 2.7 ps, 46.7 ps
   * - scan shift, reset
     - 8 chains of 1,404 or 1,405 flops; 9 outputs known after reset
   * - ``scan_en`` tree
     - last pin 1,032.4 ps after the port, 315 tree cells, worst slew 182.3 ps; met in shift
   * - floorplan, SLVT share
     - 53.92 % of the freeze's cells over the core; 6.07 % SLVT
   * - gate activity, RTL change proof, models
     - 308 gates clean; both units proved; both models without error
   * - LEF against release 2.0's
     - equal, 0 supply shapes differ
   * - per-group power
     - as in run r26_two_grades, each group at its RTL count

Each failing case failed for its own reason.
