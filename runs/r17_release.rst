r17 Release 1.1, rebuilt from a clean checkout
==============================================

Releases 1.0 and 1.1 were rebuilt together from a clean clone of commit 1ed0053 by one command, on a machine with an empty build folder, and release 1.1 was then judged by the sign-off command's release bars on the same build.
The machine had no rumur, so it was installed from its Debian package first (the README lists it among the required tools since this run).

.. code-block:: text

   git clone main release && cd release   (build/ a new, empty folder)
   make signoff RUN=r17_release                                  74 min 30 s, exit 0
   signoff run signoff/eutin_es_eco.toml --release --out ...     26 min 17 s, SIGNOFF PASS

``make signoff`` built release 1.0 from the RTL to its hand-off, ran its whole sign-off run and every own script of release 1.0 with its failing case, then built release 1.1 as the ECO on that routed layout and ran its whole sign-off run and every own ECO check with its failing case.
The time is longer than r15's 30 minutes because it now holds both releases, and because drc-only draws (below) ran beside it for part of the time.

.. code-block:: text

   SIGNOFF PASS eutin_es: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS eutin_es-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS eutin_es-1v1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)

The release run listed no open item, and ``signoff/pending`` holds no row.

The same figures as before
--------------------------

Every figure of both whole runs equals the recorded one: release 1.0's those of r14_signoff and r15_release, release 1.1's those of r16_eco.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run; r14, r15)
     - release 1.1 (this run; r16)
   * - setup slack at SS, func_a, func_b, shift (ps)
     - +38.2, +315.8, +757.5
     - +38.2, +316.2, +757.5
   * - hold slack, FF (ps)
     - +7.5
     - +7.5
   * - static drop, VSS
     - 1.85 %
     - 1.85 %
   * - power at the workload
     - 104.08 mW
     - 104.08 mW
   * - placed cells, utilization
     - 58,089, 58.5 %
     - 58,712, 58.7 %
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 623, 0, 0, 0; 106
   * - coverage, mutants
     - 99.36 / 99.19 %, 93.3 / 100 %
     - 99.36 / 99.19 %, 93.3 / 100 %
   * - DRC in judged rules (default draw), router violations
     - 0, 0
     - 0, 0

The own scripts gave the same results as r15_release and r16_eco: clk_es insertion 222.3 to 240.3 ps with 16.7 ps of skew on both layouts, scan shift through 8 chains, no output unknown after reset, SLVT 1.06 % (release 1.0), the clock switch at 500 ps in zero delay and with SDF delays, no error in either protocol model, and for release 1.1 the ECO stage's timing (setup +24.4 ps at SS, hold +7.8 ps at FF, the changed register at +687.1 / +42.7 ps), the netlist comparison (differs only at ``u_alarm.set_underflow``, 36 spare flops without partner), the spare check (576 spares and 36 tie cells in 36 clusters, 1.04 %) and the deprovisioning case (fails on the 1.0 RTL, passes on 1.1).
Each failing case failed as it must.

Views of release 1.1 against flat timing
----------------------------------------

``make eco-view-compare`` (added after this build, at ef7a4d1, and run on the same build) timed each of the nine views of release 1.1 against flat timing of the ECO layout, one session for each mode, corner and side, as r12_handoff_views did for release 1.0.
Each figure equals release 1.0's within 0.1 ps (``build/eco/views/view_compare.txt`` against ``build/views/view_compare.txt``).
A model's setup is flat timing without the 30 ps clock uncertainty, which the top applies itself; its clock-to-output lies 14.7 to 24.6 ps under flat timing, the derates that the model leaves to the top.
Each corner's view has its own delays: the ``func_a`` clock-to-output at ``rd_data[5]`` is 494.0 ps in the slow view and 301.4 ps in the fast one (flat 518.0 and 316.1 ps).

DRC beyond the default draw
---------------------------

The sign-off command's DRC checks 85 of the die's 425 windows of 10 um, drawn by its seed.
Further draws were run as drc-only runs, each in its own folder (``make drc-seeds``, seeds 2 to 7 by default), and ``make drc-windows`` (``scripts/drc_windows.py``) placed each run's window clips on the grid of windows and counted the distinct windows checked together.
``make drc-windows-bad`` shows the count failing on a missing and on a doubled clip.
The release 1.0 draws were run outside make with the same command on ``signoff/eutin_es.toml``, for seeds 2 to 13, and counted by the same script.

.. list-table::
   :header-rows: 1

   * - draw
     - new windows
     - distinct so far
     - markers in judged rules, 1.0 / 1.1
     - stock markers, release 1.0
     - stock markers, release 1.1
   * - default (whole run)
     - 85
     - 85
     - 0 / 0
     - 51,500
     - 51,593
   * - seed 2
     - 54
     - 139
     - 0 / 0
     - 52,228
     - 52,350
   * - seed 3
     - 35
     - 174
     - 0 / 0
     - 54,808
     - 54,905
   * - seed 4
     - 25
     - 199
     - 0 / 0
     - 53,967
     - 54,051
   * - seed 5
     - 21
     - 220
     - 0 / 0
     - 52,124
     - 52,214
   * - seed 6
     - 18
     - 238
     - 0 / 0
     - 52,908
     - 53,003
   * - seed 7
     - 9
     - 247
     - 0 / 0
     - 52,319
     - 52,432
   * - seed 8
     - 5
     - 252
     - 0 / not run
     - 54,108
     - not run
   * - seed 9
     - 10
     - 262
     - 0 / not run
     - 48,671
     - not run
   * - seed 10
     - 5
     - 267
     - 0 / not run
     - 51,202
     - not run
   * - seed 11
     - 5
     - 272
     - 0 / not run
     - 52,408
     - not run
   * - seed 12
     - 3
     - 275
     - 0 / not run
     - 54,295
     - not run
   * - seed 13
     - 8
     - 283
     - 0 / not run
     - 50,275
     - not run

Windows of 425 checked together: 247 after the default draw and seeds 2 to 7 (58.1 %; on both releases each draw placed its clips on the same windows), and 283 after seeds 2 to 13 on release 1.0 (66.6 %).
The default draws are those of this build's two whole runs.

No draw found a marker in a judged rule.
The stock markers, in rules that stock blocks break too and that the command does not judge, number 48,671 to 54,905 a draw.
The new windows a draw adds fall faster than for independent draws of a fifth (seven such draws would cover about 336 windows, not 247), so the draws are not independent, and further seeds reach fewer new windows.
Windows that no draw reached were not checked, and their markers are unknown.

Not done
--------

- The DRC of the whole die: windows that no draw reached stay unchecked.
- The spare cells were not used for a metal-only change.
- Figures through the SRAMs are estimates, because the SRAM views are typical only.
