Runs
====

Each run that decided something has a record beside this table.
Slacks are in ps, in func_a at SS unless stated, and are estimates before extraction where the stage is before routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - decided
   * - r01_first_synthesis
     - synthesis, depths 4 to 7
     - by estimate only
     - 
     - 
     - 
     - 
     - 20,529 (cells, depth 6)
     - ``WQ_DEPTH`` = 4
   * - r02_queue_regions
     - global route estimate
     - +73.9 to +75.7
     - 0
     - not run
     - 2.0 to 22.1 % of the die above capacity
     - 
     - 
     - no regions for the write queues
   * - r03_trial_tree
     - clock tree on the first placement
     - +64.6
     - 0
     - +10.0
     - 
     - 
     - 
     - the mux and tree structure stays
   * - r04_forwarding
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - forwarded data taken in the lookup cycle
   * - r05_placement
     - placement, commit 201510d
     - +126.1
     - 0
     - not run
     - 1.8 % of the die above capacity
     - 
     - 21,027 (cells and macros)
     - placement meets 1.0 GHz with no RTL change
   * - r06_first_signoff
     - whole sign-off, commit f847bb5
     - +123.9
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 488
     - 38,457 (die)
     - buffer the mux registers and every port, repair slew in the ECO
   * - r07_power_grid
     - grid, power, ir, drc on a copy
     - +116
     - 0
     - +7 (FF)
     - 0 (routed)
     - 390 in the checked windows
     - 38,457 (die)
     - M8 across the macros, 1.6 um M9 straps
   * - r08_signoff
     - whole sign-off, commit 4aad822, SIGNOFF OPEN
     - +108.1
     - 0
     - +7.6 (FF)
     - 0 (routed)
     - 350 in the checked windows
     - 38,457 (die)
     - only the M8 grid markers stay open
   * - r09_signoff_pass
     - whole sign-off, commit 3092b2f, SIGNOFF PASS
     - +107.8
     - 0
     - +7.8 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - M8 straps break cleanly; signed off
   * - r10_scan_enable
     - routed and extracted, commits f198690 to 7cb8a62
     - +94.3 (flow, before the tree)
     - 0
     - +29.8 (flow, SS)
     - 0 (routed)
     - 0 router violations
     - 38,457 (die)
     - ``scan_en`` timed in ``shift``; a tree by location in place of a chain
   * - r11_clock_switch_timed
     - clock switch on the routed netlist with SDF at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - glitch judged by window against steady state; no glitch
   * - r12_handoff_views
     - nine timing models compared with flat timing
     - 
     - 
     - 
     - 
     - 
     - 
     - models carry derates, not uncertainty; the top propagates clocks
   * - r13_neighbour_switch
     - bench, coverage and mutants, commit ea33d42
     - 
     - 
     - 
     - 
     - 
     - 
     - switch procedure holds against neighbour muxes; two survivors caught, two argued
   * - r14_signoff
     - whole sign-off with ``--record``, commit 7cb8a62, SIGNOFF PASS
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - signed off with the outline goal and the timed scan enable
   * - r15_release
     - clean rebuild by ``make signoff`` and ``--release``, commit 0bca280, SIGNOFF PASS
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 1.0 signed off, equal to r14_signoff
   * - r16_eco
     - release 1.1 by ECO on r15's layout, whole sign-off of ``eutin_es-1v1`` with ``--record``, SIGNOFF PASS
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - underflow alarm change and 612 spare cells added with no start cell moved
   * - r17_release
     - clean rebuild of releases 1.0 and 1.1 by ``make signoff`` at 1ed0053, ``--release`` on ``eutin_es-1v1``, further DRC draws, SIGNOFF PASS
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - both releases repeat r14 and r16; DRC draws and views of release 1.1 recorded
   * - r18_metal_fix
     - release 1.2 as a metal-only fix on release 1.1's routed layout, whole sign-off run of ``eutin_es-1v2``, SIGNOFF PASS
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - one spare NAND2 serves the new ``irq`` term; only V1, M2, V2 and M3 change
   * - r19_release
     - clean rebuild of release commit 368de36, whole runs of ``eutin_es-1v1`` and of ``eutin_es-1v2`` with ``--release``, DRC draws on release 1.2, SIGNOFF PASS
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - all three layouts rebuild byte for byte; release 1.0's whole run not repeated
   * - r20_release
     - one ``make signoff METAL_SIGNOFF_FLAGS=--release`` on a clean clone of release commit 92a7382: whole runs of ``eutin_es``, ``eutin_es-1v1`` and ``eutin_es-1v2`` (release bars) with every own check, SIGNOFF PASS for each; DRC seeds 7 to 13 on release 1.2 (283 windows)
     - +38.2
     - 0
     - +7.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - all three layouts rebuild byte for byte; 3 h 8 min, exit 0
   * - r21_clock_gating
     - release 2.0's first gated layout, whole sign-off run, 28 checks passed, ``rtl`` not run
     - +94.1
     - 0
     - +3.5 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - gated subtrees built before the tree from the roots; one register a gated entry
   * - r22_gated
     - release 2.0 rebuilt with release 1.2's pins, 30 um leaf clusters and the 8 ps hold margin of the ECO stage; figures recorded
     - +71.8
     - 0
     - +9.1 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - LEF equal to release 1.2's; logic power 16.45 mW
   * - r23_release
     - one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ffd98fe: release 2.0 rebuilt, whole run with the release bars SIGNOFF PASS (30 checks, 19 of 19 faults, record within 2 %), own checks
     - +71.8
     - 0
     - +9.1 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 2.0's figures equal run r22's
   * - r24_release
     - one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit fe2cc20: release 2.0 rebuilt, whole run with the release bars SIGNOFF PASS (30 checks, 19 of 19 faults, record within 2 %), every own check, exit status 0; six further DRC draws
     - +71.8
     - 0
     - +9.1 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - one ``make signoff`` from a clean checkout reproduces the README
   * - r25_gate_activity
     - ``make gate-activity`` on the RTL: every register clock gate watched while idle, in selective traffic and for commands, with four failing cases
     - 
     - 
     - 
     - 
     - 
     - 
     - a gate held open is caught by an own check (in ``make ci``)
   * - r26_two_grades
     - release 3.0 built at 0.909 ns, both sign-off configurations with the recorded checks and DRC and LVS; figures recorded for both grades
     - +141.9 at 1.0 GHz, +59.8 at 1.1 GHz
     - 0
     - +9.7 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - egress selects, allocator pops and macro V5 cuts close 1.1 GHz with the drop at 10.80 mV
   * - r27_release
     - one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 11c2212: release 3.0 rebuilt, both configurations SIGNOFF PASS (30 checks each, 19 of 19 faults, record within 2 %); stopped at the first own check (settings line); r28: own checks on a clean clone of 2f68262, layout byte for byte r27's, all passed
     - +141.9 at 1.0 GHz, +59.8 at 1.1 GHz
     - 0
     - +9.7 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 3.0 passed the sign-off command at both grades; the settings hold plain values
   * - r29_release
     - one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit b03e47d: release 3.0 rebuilt (DEF and netlist byte for byte r27's), both configurations SIGNOFF PASS (30 checks each, 19 of 19 faults, record within 2 %), then every own check with its failing cases, exit status 0 in 3 h 02 min
     - +141.9 at 1.0 GHz, +59.8 at 1.1 GHz
     - 0
     - +9.7 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 3.0 passed the sign-off command at both grades in one ``make signoff`` on one commit; the 1.1 GHz grade stays not signed off while the locked bench at 0.909 ns fails two runs
   * - r30_release
     - reset mend (release 3.1): figures recorded by ``--only --record`` runs on a working build of cf89049, then one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f2b333a, both configurations SIGNOFF PASS (30 checks each, 20 of 20 faults, record within 2 %), then every own check with its failing cases, exit status 0 in 1 h 07 min
     - +149.8 at 1.0 GHz, +62.1 at 1.1 GHz
     - 0
     - +9.8 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 3.1 signed off at 1.0 GHz; the 1.1 GHz grade is not, while the locked bench at 0.909 ns fails two runs
   * - r31_release
     - power-on mend (release 3.2): a first layout of the new RTL missed the 350 ps insertion limit (354.7 ps) with the mux ICGs placed 54 um from the clock pins; with them at the pins, figures recorded by ``--only --record`` runs on a working build of 20f9932, then one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 22aded4, both configurations SIGNOFF PASS (30 checks each, 20 of 20 faults, record within 2 %), then every own check with its failing cases, exit status 0 in 1 h 24 min
     - +137.0 at 1.0 GHz, +76.8 at 1.1 GHz
     - 0
     - +10.4 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 3.2 not signed off at either grade: the four-state reset check's 50 ns power-on stood as a listed miss in ``signoff/pending``, and the locked bench at 0.909 ns fails two runs
   * - r32_release
     - power-on mend (release 3.3): figures recorded by ``--only --record`` runs on a working build of ecfe1e9, then one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 8ae9752, both configurations SIGNOFF PASS (30 checks each, 20 of 20 faults, record within 2 %), then every own check with its failing cases, exit status 0 in 1 h 31 min
     - +168.7 at 1.0 GHz, +81.0 at 1.1 GHz
     - 0
     - +10.7 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - release 3.3 signed off at 1.0 GHz; the 1.1 GHz grade is not, while the locked bench at 0.909 ns fails two runs
