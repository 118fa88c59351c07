r30 Release 3.1, the reset mend at both grades
==============================================

Release 3.0 took the OR of ``es_rst_n`` and ``presetn`` as the asynchronous clear of three power-on synchronizers, ``u_clk.u_sys_por``, ``u_clk.u_otl_por`` and ``u_regs.u_por_sync``.
Two single resets that overlapped for a few ns were a power-on: in mode B ``CTRL.CLK_SEL`` fell to 0 and ``clk_es`` moved to ``clk_sys``, and a runt on the OR could clear some of the six clear pins and not others.
The APB side used ``p_reset`` and ``p_hs_reset`` straight from synchronizers with an asynchronous clear, so ``request``, ``ack_seen``, ``ABORTED`` and ``pslverr`` could see the fall of ``es_rst_n`` at different times.

Release 3.1 (commit df560f1) samples both pins through plain synchronizers on the APB clock and sets one power-on register once both were low at two consecutive edges; that register alone clears the mux synchronizers and both select registers.
Each pin has its own synchronizer in each clock that it resets, and one flop on the APB clock resamples each APB-side reset.
The resampling costs the cut of a command one ``pclk`` edge, and the locked testbench then saw ``irq`` 33.4 ns after ``es_rst_n`` fell, against its bound of three ``pclk`` periods, so the cut also enters ``irq`` directly and ``irq`` rises at the edge that sets ``ABORTED``.
A fault that drops that term (``irq_cut_dropped``) is caught by the locked bench on the same line.

Reset bench
-----------

The own bench ``tests/resets`` (``make resets``) drives 18 pairs of single resets that touch for 0.5 to 5.5 ns in mode B, 12 power-ons of 50 ns from mode B, and 10 ``CMD`` writes ending at each ``pclk`` edge around the fall of ``es_rst_n``, and watches every APB output.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 3.1
     - ``RESETS PASS``, 52 runs, 1,931 APB output changes, none away from a ``pclk`` edge or an APB input
   * - release 3.0 (commit 2a9b20f)
     - ``RESETS FAIL with 249 errors``: every touching pair resets ``CLK_SEL`` (``CTRL.CLK_SEL 0 at the first access``), every power-on moves ``clk_es`` before the fourth edge, the ``CMD`` write ending at edge 1 is refused, and ``pslverr`` follows ``es_rst_n`` within an access phase
   * - release 3.1 with a single-sample power-on (``tests/cases/resets_power_on_single.sed``)
     - ``RESETS FAIL with 94 errors``, all in the touching pairs
   * - release 3.1 with the refusal one edge late (``tests/cases/resets_cmd_refusal_late.sed``)
     - ``RESETS FAIL with 2 errors``, the write ending at edge 2

Record and release runs
-----------------------

The layout changed, so the figures of ``runs/signoff.csv`` were renewed first by ``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record`` for each configuration on a working build of commit cf89049 (commit f2b333a).
The sign-off command refuses ``--record`` together with ``--release``, which stopped the first release attempt before its sign-off.
The second attempt, one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of f2b333a, gave SIGNOFF PASS for both configurations and passed every own check up to the last, ``make model``, which stopped because the model checker was not installed on this machine (exit 127).
With rumur installed, the third attempt on a fresh clone of the same commit is run r30_release: exit status 0 after 1 h 07 min (3,998 s, peak 14.0 GB).
Its DEF and netlist equal those of the working build byte for byte.

.. code-block:: text

   PASS  faults       20 of 20 items passed, 270 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       20 of 20 items passed, 277 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   BENCH 1100 FAIL: 2 of 12 runs failed (restart, neighbour_switch)
   bench at 1.1 GHz: every run passed but the listed misses (restart, neighbour_switch), which failed as listed
   RESETS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r26_two_grades)
     - release 3.1 (r30_release)
   * - setup, func_a at SS, 1.0 and 1.1 GHz
     - +141.9, +59.8 ps
     - +149.8, +62.1 ps
   * - hold at FF, ECO hold buffers
     - +9.7 ps, 2,218
     - +9.8 ps, 2,221
   * - power, logic power at 1.0 GHz
     - 92.62, 16.95 mW
     - 92.16, 16.56 mW
   * - power, logic power at 1.1 GHz
     - 101.47, 18.46 mW
     - 101.02, 18.08 mW
   * - drop VDD, VSS at 1.0 GHz
     - 9.06, 9.83 mV
     - 9.07, 9.84 mV
   * - drop VDD, VSS at 1.1 GHz
     - 9.94, 10.80 mV
     - 9.95, 10.80 mV
   * - insertion, mode difference, skew (``make insertion``)
     - 292.2 to 338.9 ps, 2.7 ps, 46.7 ps
     - 262.5 to 307.1 ps, 2.1 ps, 42.5 ps
   * - synthesized, placed cells
     - 42,346, 60,588
     - 44,157, 60,849
   * - SLVT share, utilization (own scripts)
     - 6.07 %, 59.12 %
     - 6.26 %, 58.89 %
   * - last scan-enable pin after the port, SS
     - 1,032.4 ps
     - 1,214.8 ps
   * - coverage, mutants
     - 99.4 and 99.2 %, 93.3 and 100 %
     - 99.4 and 99.2 %, 93.3 and 100 %

Routing (0 violations), DRC (85 of 425 windows, 0 markers in the judged rules) and LVS passed at both grades, and the abstract equals release 2.0's rebuilt from commit d290d74.
The worst setup path at 1.1 GHz is still the read hit into the write-queue pointers, now ``u_rce.resp_hit`` to ``g_pair[3].u_wq.newest[2]``.

What failed or went unchecked
-----------------------------

The locked testbench at 0.909 ns fails ``restart`` and ``neighbour_switch`` as in runs r26 to r29, so the 1.1 GHz grade is not signed off.
Synthesis gave 1,811 more cells than release 3.0, of which the reset change accounts for 9 (``u_rst`` and ``u_regs``); the rest lies in ``u_trib`` (+1,175), ``u_alarm`` (+416) and ``u_egress`` (+274), which did not change, and release 3.0's RTL still synthesizes to 42,358 cells with the same scripts.
The reset bench runs on the RTL in zero-delay simulation only; the overlap of 9 to 25 ns, in which a power-on may or may not be taken, rests on the design and was not simulated with delays.
