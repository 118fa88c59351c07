r19 Release 1.2 from a clean checkout
=====================================

Release 1.2 is commit 368de36.
A clean clone of that commit, with an empty build folder, was built by ``make signoff METAL_SIGNOFF_FLAGS=--release RUN=r19_release``.
Its build phase (``make handoff``, ``make eco-layout``, ``make metal-layout``) took 21 minutes, and the DEFs of all three releases are byte for byte those of the working build on which r18_metal_fix was signed off:

.. code-block:: text

   bb0de52988e00f97b640861aed987e32  build/final/eutin_es.def          release 1.0
   e13a046afc3382cc3903f56550f6f032  build/eco/layout/eutin_es.def     release 1.1
   624b8ccea096a223dff25f5c8ccb0dec  build/metal/layout/eutin_es.def   release 1.2

At that commit ``make signoff`` ran the sign-off of releases 1.0 and 1.1 side by side.
With a CI run and a DRC draw on the same machine, memory ran out and the release 1.0 run was killed after its ``equiv`` check; the release 1.1 run went on and passed.
Commit cf094ee makes the target run one sign-off at a time again.
The rest of the sequence was then run by hand in the same build folder, one sign-off run at a time, with the commands of the corrected target: release 1.2's run with the release bars beside its own checks, and release 1.1's own checks.
Release 1.0's whole run was not repeated in this session (see below).
The release run's last lines:

.. code-block:: text

   PASS  faults       16 of 16 items passed, 643 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eutin_es-1v2: 31 passed; not applicable: antenna, rebuilt, levels

Results
-------

.. list-table::
   :header-rows: 1

   * - release
     - run
     - result
   * - 1.1
     - ``signoff run signoff/eutin_es_eco.toml``
     - SIGNOFF PASS (30 checks); setup +38.2 ps (func_a), +316.2 ps (func_b), +757.5 ps (shift) at SS, hold +7.5 ps at FF, 623 cells added, 0 removed, resized or moved, 106 nets rerouted, 1.85 % worst rail, 104.08 mW, coverage 99.36 / 99.19 %, mutants 93.3 / 100 %, 0 DRC markers; the record check passed against runs/signoff.csv
   * - 1.1
     - ``make eco-checks eco-checks-bad eco-case eco-case-release eco-view-compare``
     - every check and failing case as in r17; ECO timing +24.4 ps and +7.8 ps
   * - 1.2
     - ``signoff run signoff/eutin_es_metal.toml --release``
     - SIGNOFF PASS (31 checks, release bars, nothing open); faults 16 of 16 caught; record 20 of 20 within 2 % of runs/signoff.csv; every figure equal to r18_metal_fix
   * - 1.2
     - ``make metal-checks metal-case metal-case-release metal-view-compare``
     - as in r18: the netlists differ only at ``u_regs.irq``, only V1, M2, V2 and M3 change, spares and their failing case, 8 chains, no X, insertion 222.3 to 240.3 ps and skew 16.7 ps, the case fails on 1.1 and passes on 1.2, the path through the spare +9,782.3 ps at SS and +39.5 ps at FF, and the views as in r18
   * - 1.0
     - own checks (floorplan, insertion, scan shift, reset, Vt share, scan enable, clock switch with and without delays, neighbour switch, model)
     - each passes and each failing case fails as it must, as in r15: the floorplan, 8 scan chains, no X after reset, the clock switch on the RTL and the routed netlist (500 ps shortest phase, 432 beats read back) and with delays, and the neighbour switch; ``make model`` passed on a second run (below)

DRC draws on release 1.2
------------------------

``make drc-seeds`` ran further drc-only draws of the sign-off command on release 1.2's layout, and ``scripts/drc_windows.py`` placed each draw's window clips on the die's grid of 425 windows and sorted those that no draw reached by the macros of the DEF:

.. code-block:: text

   run                                      drc     windows    new  violations stock markers
   eutin_es-1v2                             pass         85     85           0         51593
   drc_seed2                                pass         85     54           0         52350
   drc_seed3                                pass         85     35           0         54905
   drc_seed4                                pass         85     25           0         54051
   drc_seed5                                pass         85     21           0         52214
   drc_seed6                                pass         85     18           0         53003
   distinct windows checked: 238 of 425 (56.0 %)
   windows never checked: 187, wholly over a macro 44, with cells or routing outside the macros 143

Each seed reached the same windows as on releases 1.0 and 1.1 (r17), because the draw does not depend on the layout.
The second group includes windows at the die's edge, which hold the core margin, the power rings and the outermost rows.
Seed 7 was started and stopped unfinished for lack of time, so release 1.2 has one draw fewer than release 1.1.
Each draw took 14 to 45 minutes with four to eight workers, depending on the load beside it.

Not done
--------

Release 1.0's whole sign-off run was not repeated from the clean checkout: the first attempt was killed for lack of memory, and a second one would not have finished in the session.
Its layout is byte for byte the one under release 1.1 and 1.2, whose runs passed with their recorded figures, and its own checks were run (table above).
The model check ``make model`` hit its 300 s limit on the pipeline model once while the sign-off run and the DRC draws loaded the machine; run again beside fewer jobs it passed, with 2,957,472 states in 247 s and no error.
