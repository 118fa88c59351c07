r20 All three releases from one clean ``make signoff``
=====================================================

Release 1.2 is now commit 92a7382.
Against commit 368de36 of r19 it changes the ``signoff`` target, which runs the whole sign-off runs one at a time again, and the DRC window script's reading of macro sizes (cf094ee); the rest are records and the README.
A clean clone of that commit, with an empty build folder, was built and signed off by one invocation of ``make signoff METAL_SIGNOFF_FLAGS=--release RUN=r20_release``, from 06:19 to 09:28 UTC on a machine of 15 cores and 47 GB, with nothing else running beside it except a DRC draw (below) in its first 25 minutes and a CI run in its last 10.
It ran, one after the other, the build of all three layouts with release 1.0's hand-off, release 1.0's whole sign-off run, release 1.0's own checks, release 1.1's whole run and own checks, and release 1.2's whole run with the release bars and its own checks.
The most memory in use on the machine between those was 38.3 GB, during release 1.1's sign-off run; the largest single process held 21.0 GB.
The whole invocation took 3 hours 8 minutes and ended with exit status 0.

The build phase (``make handoff``, ``make eco-layout``, ``make metal-layout``) took 20 minutes, and the DEFs of all three releases are byte for byte those of the working build and of r19:

.. code-block:: text

   bb0de52988e00f97b640861aed987e32  build/final/eutin_es.def          release 1.0
   e13a046afc3382cc3903f56550f6f032  build/eco/layout/eutin_es.def     release 1.1
   624b8ccea096a223dff25f5c8ccb0dec  build/metal/layout/eutin_es.def   release 1.2

Results
-------

.. list-table::
   :header-rows: 1

   * - release
     - step of ``make signoff``
     - result
   * - 1.0
     - ``signoff run signoff/eutin_es.toml`` (06:40 to 07:25)
     - SIGNOFF PASS (29 checks, the lock check among them; not applicable: frozen, antenna, rebuilt, levels, faults); setup +38.2 ps (func_a), +315.8 ps (func_b), +757.5 ps (shift) at SS, hold +7.5 ps at FF, 58,089 placed cells, utilization 58.5 %, 1.85 % worst rail, 104.08 mW, coverage 99.36 / 99.19 %, mutants 93.3 / 100 %, 0 DRC markers in judged rules: the figures of the README's table (r14_signoff)
   * - 1.0
     - own checks: floorplan, insertion, scan shift, reset, Vt share, scan enable, clock switch on the RTL, on the routed netlist and with delays, neighbour switch, model (07:25 to 07:33)
     - each passes and each failing case fails as it must, as in r15 and r19; ``make model`` passed at the first try, the machine being otherwise idle
   * - 1.1
     - ``signoff run signoff/eutin_es_eco.toml`` (07:33 to 08:14)
     - SIGNOFF PASS (30 checks); setup +38.2 ps, +316.2 ps, +757.5 ps at SS, hold +7.5 ps at FF, 623 cells added, 0 removed, resized or moved, 106 nets rerouted, 58,712 placed cells, 1.85 %, 104.08 mW; the record check passed
   * - 1.1
     - ``make eco-checks eco-checks-bad eco-case eco-case-release eco-view-compare``
     - as in r17 and r19: ECO timing +24.4 ps at SS and +7.8 ps at FF, the changed register +687.1 ps and +42.7 ps, the netlists differ at exactly one register, spares and insertion pass, each failing case fails, and the views' comparison as before (fast clock-to-output 301.4 ps)
   * - 1.2
     - ``signoff run signoff/eutin_es_metal.toml --release`` (08:22 to 09:18)
     - SIGNOFF PASS with the release bars (31 checks, nothing open; not applicable: antenna, rebuilt, levels); faults 16 of 16 caught; record 20 of 20 within 2 % of runs/signoff.csv; frozen 0 cells added, removed, resized or moved, 5 nets rerouted, base layers, clock tree, pins, outline and every mask from V3 up unchanged; setup +38.2 ps, +316.2 ps, +757.5 ps at SS, hold +7.5 ps at FF, 58,712 placed cells, utilization 58.7 %, 1.85 %, 104.08 mW, coverage 99.36 / 99.19 %, mutants 93.3 / 100 %, 0 DRC markers in judged rules: the figures of r18_metal_fix
   * - 1.2
     - ``make metal-checks metal-case metal-case-release metal-view-compare``
     - as in r18 and r19: the netlists differ only at ``u_regs.irq``; only V1, M2, V2 and M3 change, and the failing case (M4 changed) fails; the spare check passes and its failing case fails; 8 chains shift, no X after reset; insertion 222.3 to 240.3 ps, skew 16.7 ps; the case fails on the 1.1 RTL (``ERROR irq 0 with IRQ_EN set while ABORTED is set``) and passes on 1.2; the path through the spare +9,782.3 ps at SS and +39.5 ps at FF, one corner a session; the views as in r18 (fast clock-to-output 301.4 ps against 494.0 ps slow)

The lock check ran and passed in this clone; in r19 it was not applicable.

DRC draws on release 1.2
------------------------

Seed 7, which r19 left unfinished, and then seeds 8 to 13, which release 1.0 had (r17), were run on the working build of the same layout as drc-only runs of the sign-off command, each in its own folder (``make drc-seeds DRC_SEEDS=7``; seeds 8 to 13 with the same command in two loops side by side, after the clean run had ended), and ``make drc-windows DRC_SEEDS="2 3 4 5 6 7 8 9 10 11 12 13"`` counted them:

.. code-block:: text

   run                                      drc     windows    new  violations stock markers
   eutin_es-1v2                             pass         85     85           0         51593
   drc_seed2                                pass         85     54           0         52350
   drc_seed3                                pass         85     35           0         54905
   drc_seed4                                pass         85     25           0         54051
   drc_seed5                                pass         85     21           0         52214
   drc_seed6                                pass         85     18           0         53003
   drc_seed7                                pass         85      9           0         52432
   drc_seed8                                pass         85      5           0         54217
   drc_seed9                                pass         85     10           0         48775
   drc_seed10                               pass         85      5           0         51279
   drc_seed11                               pass         85      5           0         52512
   drc_seed12                               pass         85      3           0         54433
   drc_seed13                               pass         85      8           0         50357
   distinct windows checked: 283 of 425 (66.6 %)
   windows never checked: 142, wholly over a macro 37, with cells or routing outside the macros 105

With seeds 2 to 7, as on release 1.1, the count was 247 windows, and of the 178 never checked 43 lay wholly over a macro and 135 reached cells or routing.
Release 1.2 now has the draws of release 1.0 and reaches the same 283 windows.
Each draw took 14 to 20 minutes with five to eight workers.

The frozen table and M1
-----------------------

With the installed sign-off command (1.6d), the frozen check was run once more (``--only frozen``, into a scratch folder) on a copy of the release 1.2 configuration whose ``layers`` list also held M1, V1, M2, V2 and M3.
M1 failed with three changes, each a V1 via (two new, one gone) on the spare's and the gate's pins, and V1, M2, V2 and M3 failed with the fix's own wiring; V3 and every mask above passed.
The own GDS comparison of the same layout (``make metal-masks``) finds the M1 mask unchanged (XOR area 0), because the vias' M1 enclosures lie inside the cells' pins.
The command compares wiring, vias included, and not the merged mask, so M1 stays out of the configuration's list, as its reason says, and the own comparison stands in for it.
