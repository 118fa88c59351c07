r23 Release 2.0
===============

One ``make signoff SIGNOFF_FLAGS=--release RUN=r23_release`` ran on a clean clone of commit ffd98fe with an empty build folder.
It rebuilt release 2.0 from synthesis to GDS and the hand-off views, ran the whole sign-off with the release bars, and then the project's own checks.

Sign-off
--------

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 377 s
   PASS  slack        72 of 72 items passed, 624 s
   PASS  drc          3 of 3 items passed, 1990 s
   PASS  power        6 of 6 items passed, 2074 s
   PASS  mutants      2 of 2 items passed, 2094 s
   PASS  ir           2 of 2 items passed, 2260 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 642 s
   PASS  record       21 of 21 items passed, 0 s
   figures: power_mw=92.106 setup_slack_ns=0.071761 hold_slack_ns=0.009118 logic_power_mw=16.448
   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run r22's (record, 21 of 21 within 2 %), and the flow's own reports repeated r22's: setup +58.3 ps at SS and hold +10.1 ps at FF in the flow's sessions, insertion 281.8 to 331.1 ps, skew 49.4 ps.
The static drop was 1.62 % on VDD and 1.75 % on VSS.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, with its two failing cases
     - pass; 53.92 % of the frozen cells, this netlist 52.06 %
   * - insertion, with its four failing cases
     - pass; 11,140 sinks, 281.8 to 331.1 ps, skew 49.4 ps, modes 0.2 ps apart
   * - scan shift, reset, SLVT share, with their failing cases
     - pass; 8 chains, no output unknown after reset, SLVT 4.00 %
   * - scan-enable tree (measured only)
     - last pin 1,031.4 ps after the port, worst slew 165.7 ps, in 329 tree cells (release 1.2: 455.5 ps); shift timing passes at 10 ns
   * - spare cells, with its failing case
     - pass; 576 spares and 36 tie cells, 1.06 % of 57,745 placed cells
   * - power by group, with its failing case
     - flops 5.51 mW, gates 0.27 mW, clock tree buffers 3.24 mW
   * - LEF comparison, failing case
     - fails on a moved pin shape and on a cut, an unreadable and a missing LEF, as it must
   * - clock switch, RTL and routed netlist in zero delay, with the failing case
     - pass; shortest phase 500 ps, 432 beats read back
   * - clock switch on the routed netlist with SDF at SS and FF (first try)
     - failed: ``CLOCK SWITCH FAIL: no end``; the leaf probe was ``u_trib.g_entry[58].entry[4]``, behind a register clock gate, and the testbench, which is paced by the probe, stopped at its watchdog
   * - the same after the fix (commit b529e90, in this build folder)
     - pass at SS (leaf ``u_egress.rd_data[18]``, 505/495 ps at the mux and 520/480 ps at the leaf in steady state and in every window) and at FF (502/498 and 508/492 ps), 0 timing-check violations, 432 beats read back each
   * - glitch and neighbour-mux failing cases, protocol models
     - pass: the glitch and neighbour-mux runs failed as they must; ``page_protocol`` 2,033,280 states in 75 s and ``pipeline`` 2,957,472 states in 242 s, no error

The LEF written by this build compares equal to release 1.2's LEF, built from commit 92a7382 in run r20_release (``make lef-compare``), in size, all 648 pins with their 733 shapes, and the 13 obstruction shapes.

The timed clock switch took its leaf probe from the register at the mean clock arrival, which on this layout is a gated table entry, so ``make signoff`` stopped there with exit status 2 after 1 h 25 min, the whole sign-off run having passed.
The probe is now the free-running register nearest the mean arrival (``flow/sdf.tcl``).
The timed runs and the own checks that follow them in ``make signoff`` were then run in the same build folder with that script, and passed; a second ``make signoff`` of the whole sequence from a clean checkout was not run.
Peak memory of the run was 13.6 GB.
