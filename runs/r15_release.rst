r15 Release 1.0
===============

Release 1.0 is commit 0bca280 of main. The repository carries no tag for it, so the release is named by its commit.
It was cloned into a new folder with an empty build folder and built from nothing by one command, and then judged by the sign-off command's release bars on the same build, which passed with nothing open:

.. code-block:: text

   git clone main release && cd release   (build/ a new, empty folder)
   make signoff RUN=r15_release           30 min 17 s, exit 0
   signoff run signoff/eutin_es.toml --release    21 min 36 s, SIGNOFF PASS

``make signoff`` synthesized, placed, built the tree, routed and finished the layout, wrote the hand-off views (GDS, LEF, nine timing models, netlist, scan chain order, SPEF, three constraint files, the insertion table and a checksum listing headed ``eutin_es hand-off, run r15_release, commit 0bca280, work tree clean``), ran the whole sign-off command, and then every own script with its failing case.
The whole sign-off run gave **SIGNOFF PASS** with 29 checks passed, among them record, which held the run's 20 main figures within 2 % of ``runs/signoff.csv`` (written by r14_signoff), and goals, which held the die area to the locked outline.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... die_area_um2=38457 ... power_mw=104.08 period_ns=1 setup_slack_ns=0.038204 hold_slack_ns=0.007547 ...
   SIGNOFF PASS eutin_es: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The build repeated r14_signoff exactly: the flow's own reports (setup +24.4 ps and hold +30.4 ps in ``func_a`` at SS, 0 routing violations), the insertion table and every figure of the sign-off command are the same, so every figure of the README, which names r14_signoff, holds for the release.

.. list-table::
   :header-rows: 1

   * - own script
     - release result
   * - ``make insertion``
     - pass, 222.3 to 240.3 ps, skew 16.7 ps, modes 1.3 to 1.4 ps apart
   * - ``make check-floorplan``
     - pass, die 1.5002:1, 53.92 % at the floorplan
   * - ``make checks``
     - scan shift through 8 chains, no output unknown after reset on RTL and netlist, SLVT 1.06 %
   * - ``make scan-enable``
     - last scan-enable pin 455.5 ps after the port, worst slew 165.5 ps
   * - ``make clock-switch``, ``clock-switch-netlist``
     - pass, 500 ps shortest phase, zero delay
   * - ``make clock-switch-timed``
     - pass at SS and FF, no window phase under the steady state, 0 timing-check violations
   * - ``make model``
     - no error in either model
   * - failing cases (floorplan, insertion, scan shift, reset, Vt share, clock switch, glitch, neighbour switch)
     - each failed as it must

CI (``.ci/run``, that is ``make ci``) was run on a clean clone of the release commit with an empty ``HOME`` and an empty build folder, and passed in 7 min 58 s (lock, design, bench, coverage and mutants, the neighbour-switch failing case, synthesis to placement with the floorplan check and its failing case, equivalence of the placed netlist, and the early sign-off run).
Nothing is open in ``signoff/pending``, and the release run listed no open item:

.. code-block:: text

   SIGNOFF PASS eutin_es: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Estimates that stay in the figures: every path through an SRAM macro and the macro power, because the macros have typical views only.
