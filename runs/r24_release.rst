r24 Release 2.0, the whole sequence
===================================

One ``make signoff SIGNOFF_FLAGS=--release RUN=r24_release`` ran on a clean clone of commit fe2cc20 with an empty build folder.
It rebuilt release 2.0 from synthesis to GDS and the hand-off views, ran the whole sign-off with the release bars, and then every own check of ``make signoff`` with its failing cases, the timed clock switch and the protocol models.
It ended with exit status 0 after 1 h 31 min, with a peak of 13.3 GB.
Commit fe2cc20 differs from ffd98fe, the commit of run r23_release, only in the timed clock switch's leaf probe (``flow/sdf.tcl``), documents and run records.

Sign-off
--------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  rtl          6 of 6 items passed, 380 s
   PASS  lvs          7 of 7 items passed, 593 s
   PASS  slack        72 of 72 items passed, 725 s
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  power        6 of 6 items passed, 2071 s
   PASS  mutants      2 of 2 items passed, 2232 s
           note: survivor 16 (all): rtl/es_sram_1p.sv:10: u_sched.bank_we[1] stuck at 1 at pin we_in of g_pair[1].u_bank_a.u_macro
           note: survivor 26 (all): rtl/es_trib_table.sv:166: 'c_trib == w_read_trib' stuck at 0, in the logic of u_trib.w_entry
   PASS  gatesim      24 of 24 items passed, 2261 s
   PASS  ir           2 of 2 items passed, 2312 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 702 s
   PASS  record       21 of 21 items passed, 0 s
   figures: power_mw=92.106 setup_slack_ns=0.071761 hold_slack_ns=0.009118 logic_power_mw=16.448
   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run r22's and r23's (record, 21 of 21 within 2 %).
The routed DEF and netlist are byte for byte those of the build of run r22, and the GDS equals it cell for cell (KLayout's layout comparison; the files differ only in their time stamps).
The flow's own reports repeated: setup +58.3 ps at SS and hold +10.1 ps at FF in the flow's sessions.
The static drop was 1.62 % on VDD and 1.75 % on VSS; coverage 99.35 % of lines and 99.18 % of branches; mutants 28 of 30 (93.3 %) and 20 of 20 in control logic.
The two surviving mutants are those of release 1.0, whose reasoning the release notes give (no port shows them); the code behind the second, the forwarding into the registered copy ``w_entry``, is free-running and was not changed by the clock gating.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, with its two failing cases
     - pass; 577 rows of 4,328 sites, 53.92 % of the frozen cells, this netlist 52.06 %
   * - insertion, with its four failing cases
     - pass; 281.8 to 331.1 ps (func_a), 281.6 to 330.9 ps (func_b), skew 49.4 ps, modes 0.2 ps apart
   * - scan shift, reset, SLVT share, with their failing cases
     - pass; 8 chains of 1,399 or 1,400 flops (11,197 scan flops), no output unknown after reset on the RTL and the routed netlist, SLVT 4.00 % of 57,745 cells
   * - scan-enable tree (measured only)
     - last pin 1,031.4 ps after the port, worst slew 165.7 ps, in 329 tree cells; shift timing passes
   * - spare cells, with its failing case
     - pass; 576 spares and 36 tie cells in 36 clusters, 1.06 % of 57,745 placed cells, none used
   * - power by group, with its failing case
     - flops 5.51 mW (write-queue entries 1.34, table entries 0.06, bank write data 0.70, alarm bits 0.00), register clock gates 0.27 mW, clock tree buffers 3.24 mW
   * - LEF comparison failing case
     - fails on a moved pin shape and on a cut, an unreadable and a missing LEF, as it must
   * - clock switch, RTL and routed netlist in zero delay, with the failing case
     - pass; shortest phase 500 ps, 5,859 phases over 11 switches, 432 beats read back
   * - clock switch on the routed netlist with SDF
     - pass at SS (leaf ``u_egress.rd_data[18]``: 505/495 ps at the mux and 520/480 ps at the leaf, the same in every window) and at FF (leaf ``u_alarm.counter[2]``: 502/498 and 508/492 ps), 0 timing-check violations after the resets, 432 beats read back each
   * - glitch and neighbour-mux failing cases
     - both fail as they must (a 200 ps pulse in a switch window; lost and repeated beats)
   * - protocol models
     - no error: ``page_protocol`` 2,033,280 states in 80 s, ``pipeline`` 2,957,472 states in 270 s

``make lef-compare``, run after the sequence in the same build folder, found the LEF of this build equal to release 1.2's (built from commit 92a7382 in run r20_release) in size, all 648 pins with their 733 shapes, and the 13 obstruction shapes.

The pipeline model took 270 s of its 300 s limit, with two DRC draws (below) beside it; alone it took 242 s in run r23_release.
It hit the limit once before, under load (run r19_release), so the limit is now 900 s, three times the time taken alone. ``make model`` with that limit then passed in the build folder of run r22 beside a CI run, with ``page_protocol`` in 76 s and ``pipeline`` in 255 s.

DRC draws on release 2.0
------------------------

``make drc-seeds`` ran six further drc-only draws of the sign-off command (seeds 2 to 7) on the GDS of the build of run r22, which equals this run's GDS cell for cell, from the same DEF.
``make drc-windows``, with this run's whole sign-off as the first draw, placed each draw's window clips on the die's grid of 425 windows of 10 um and sorted those that no draw reached by the macros of the DEF:

.. code-block:: text

   run                                      drc     windows    new  violations stock markers
   eutin_es                                 pass         85     85           0         57289
   drc_seed2                                pass         85     55           0         58932
   drc_seed3                                pass         85     36           0         59832
   drc_seed4                                pass         85     22           0         61071
   drc_seed5                                pass         85     17           0         59004
   drc_seed6                                pass         85     18           0         61144
   drc_seed7                                pass         85     11           0         59007
   distinct windows checked: 244 of 425 (57.4 %)
   windows never checked: 181, wholly over a macro 42, with cells or routing outside the macros 139

No draw found a marker in a judged rule.
The stock markers lie in the 20 or 21 rules that the sign-off command does not judge because stock blocks break them too.
``make drc-windows-bad`` failed on a missing and on a doubled window clip and on a layout without macros, as it must.
Each draw took 26 to 38 minutes, with three workers beside the release run or six after it.
The 139 windows with cells or routing that no draw reached are not checked; 49 of them lie in the die's outer ring of windows, which holds the core margin and the outermost rows, and the other 90 inside it.
