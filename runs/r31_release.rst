r31 Release 3.2, the power-on mend at both grades
=================================================

Release 3.1 took a power-on at the fourth ``pclk`` edge after both reset pins were first sampled low, and the power-on cleared only the clock mux and the select registers.
Where ``es_rst_n`` rose less than about 40 ns after ``presetn`` fell, the data path was released on ``clk_otl`` and ran its initialization sweep when the power-on moved ``clk_es`` to ``clk_sys`` under it, with ``clk_sys`` edges merging into the ``clk_otl`` high phase in progress.

Release 3.2 (commits b8cd4cf and ebc7867) resets in two steps from two registers on the APB clock: ``por_dp_n`` at edges 4 to 6 clears a ``clk_es`` synchronizer of its own that joins ``es_reset`` and ``es_hs_reset``, and joins ``p_reset`` and ``p_hs_reset``; ``por_n`` clears the mux and the select registers from edge 6 until the pins are no longer seen low together, and never for less than one edge.
A first form held ``por_dp_n`` as long as ``por_n``; the locked testbench's ``reset_both``, which releases ``presetn`` 10 ns before ``es_rst_n``, then found the data path still in reset at the 133rd ``clk_es`` edge after ``es_rst_n`` rose and lost its first requests, so ``por_dp_n`` now ends at edge 7.

Reset bench
-----------

``make resets`` now judges, throughout the bench, every ``clk_es`` phase and cycle seen by registers out of reset (``es_reset`` or ``es_hs_reset`` 0) against the steady phase and period of its clock, and case 5 drives 128 pairs of single resets in mode B: ``es_rst_n`` first for its 50 ns minimum with traffic on four tributaries stopping 20 ns in, and ``presetn`` falling 10 to 40 ns before ``es_rst_n`` rises, then every tributary provisioned again and 200 cycles of traffic read back.
Of the 128 pairs, 105 are power-ons and 82 of those take effect after ``es_rst_n`` has risen.

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - release 3.2, 1.0 GHz (``make resets``)
     - ``RESETS PASS``; out of reset the shortest ``clk_es`` phase is 500 ps and the shortest cycle 1,000 ps
   * - release 3.2, 1.1 GHz (case 5)
     - ``RESETS PASS``; shortest phase 454 ps, cycle 909 ps
   * - release 3.1 (commit 0fb983b), case 5 at 1.0 GHz
     - ``RESETS FAIL``: 22 of 128 pairs, 35 phases or cycles too short out of reset, the shortest a 1 ps phase and a 716 ps cycle
   * - release 3.1, case 5 at 1.1 GHz
     - ``RESETS FAIL``: 18 pairs, 23 too short, the shortest a 7 ps phase and a 722 ps cycle
   * - release 3.2 with the mux reset at edge 4 (``tests/cases/resets_mux_with_data_path.sed``)
     - ``RESETS FAIL``, all errors in case 5
   * - release 3.2 with a power-on that leaves the data path alone (``tests/cases/resets_power_on_keeps_data_path.sed``)
     - ``RESETS FAIL``, all errors in case 5

Power-on from an unknown state
------------------------------

With the mux moving at power-on edge 6, a 50 ns power-on from an unknown state, in the four-state simulation of the routed netlist, leaves ``rd_valid``, ``rd_underflow``, ``rd_trib`` and ``rd_data`` unknown until 61.2 ns and five ``scan_out`` bits unknown to the end of the run, since ``es_rst_n`` has risen before the mux moves while the power-on's own registers are still unknown.
A 70 ns power-on passes on the RTL and the routed netlist, and the specification now asks 70 ns from an unknown state; ``make reset-x`` keeps the 50 ns run as a listed miss.

Layout
------

The first layout of the new RTL reached 354.7 ps of ``clk_es`` insertion against the 350 ps limit: the placer had put both ICGs of the clock mux 54 um west of the clock pins, and the wire out to them and back to the AO222 put 34 ps on every sink.
With the ICGs and the ``clk_es`` AO222 placed at the pins (commit 20f9932), the tree gave 279 to 316 ps before routing, and the routed layout 275.3 to 317.9 ps.

Record and release runs
-----------------------

The layout changed, so the figures of ``runs/signoff.csv`` were renewed first by ``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record`` for each configuration, with ``ir`` added for the 1.1 GHz one, on the working build of commit 20f9932 (commit 22aded4).
A full run of each configuration on that build had passed every check but the record, which found ``excepted_endpoints``, ``synth_cells`` and ``wire_length_um`` moved by more than 2 %.
One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 22aded4 is run r31_release: exit status 0 after 1 h 24 min (5,058 s, peak 13.4 GB), part of it beside a CI run on the same commit, which passed in 819 s.
Its DEF and netlist equal those of the working build byte for byte.

.. code-block:: text

   PASS  faults       20 of 20 items passed, 282 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       20 of 20 items passed, 274 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   RESET X PASS: 9 outputs known from 70.0 ns to 570.2 ns
   reset X at 50 ns: the listed miss failed as listed
   BENCH 1100 FAIL: 2 of 12 runs failed (restart, neighbour_switch)
   bench at 1.1 GHz: every run passed but the listed misses (restart, neighbour_switch), which failed as listed
   clk_es out of reset: 494447 phases and 247224 cycles judged, the shortest 500 and 1000 ps, 0 too short: pass
   RESETS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (r30_release)
     - release 3.2 (r31_release)
   * - setup, func_a at SS, 1.0 and 1.1 GHz
     - +149.8, +62.1 ps
     - +137.0, +76.8 ps
   * - hold at FF, ECO hold buffers
     - +9.8 ps, 2,221
     - +10.4 ps, 2,215
   * - power, logic power at 1.0 GHz
     - 92.16, 16.56 mW
     - 92.27, 16.65 mW
   * - power, logic power at 1.1 GHz
     - 101.02, 18.08 mW
     - 101.10, 18.15 mW
   * - drop VDD, VSS at 1.0 GHz
     - 9.07, 9.84 mV
     - 9.04, 11.08 mV
   * - drop VDD, VSS at 1.1 GHz
     - 9.95, 10.80 mV
     - 9.92, 12.01 mV
   * - insertion, mode difference, skew (``make insertion``)
     - 262.5 to 307.1 ps, 2.1 ps, 42.5 ps
     - 275.3 to 317.9 ps, 2.1 ps, 42.5 ps
   * - synthesized, placed cells
     - 44,157, 60,849
     - 42,638, 60,065
   * - SLVT share, utilization (own scripts)
     - 6.26 %, 58.89 %
     - 5.13 %, 58.91 %
   * - last scan-enable pin after the port, SS
     - 1,214.8 ps
     - 983.0 ps
   * - coverage, mutants
     - 99.4 and 99.2 %, 93.3 and 100 %
     - 99.4 and 99.2 %, 93.3 and 100 %

What failed or went unchecked
-----------------------------

The locked testbench at 0.909 ns fails ``restart`` and ``neighbour_switch`` as in runs r26 to r30, so the 1.1 GHz grade is not signed off.
The 50 ns power-on from an unknown state fails the four-state check, as listed above.
The worst drop on VSS rose from 9.84 to 11.08 mV at 1.0 GHz with the same power, at a spot beside the macro clock buffers of ``u_link`` at (152.3, 28.1) um; its cause was not traced.
The reset bench runs on the RTL in zero-delay simulation only; the timing argument that the data path has taken its reset before edge 6, even in a mux handover, rests on the design and the constraints, not on a timed simulation of the reset.
