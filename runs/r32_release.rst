r32 Release 3.3, the power-on at edge 4 with a mux move that cuts no phase
==========================================================================

Release 3.2 reset the data path at power-on edges 4 to 6 and moved the clock mux at edge 6, because its mux reset set the ``clk_sys`` enable and cleared the ``clk_otl`` enable at once, so ``clk_sys`` edges could merge into a ``clk_otl`` high phase.
Edge 6 comes up to 60 ns after the later pin falls, so a 50 ns power-on with ``clk_es`` stopped ended before the data path was reset, and from an unknown state the data outputs of the routed netlist stayed unknown until 61.2 ns.
The power-on's data path register also held the data path until edge 7, so the first accepted beat and request came up to 20 ``clk_sys`` edges late.

Release 3.3 (commit ecfe1e9) takes the power-on at edge 4 again from one register, which clears ``CLK_SEL``, the select and the ``clk_otl`` half of the mux.
The ``clk_sys`` half lost its reset: it turns on through its two synchronizers once it sees the select and the ``clk_otl`` enable low, as in a clock switch.
The ``clk_otl`` gate closes at the end of the high phase in progress, within 0.72 ns, and the ``clk_sys`` gate opens three ``clk_sys`` edges or more after the clear, so no phase is cut and the data path needs no reset ahead of the move.
The data path and the APB registers are reset by their pins alone, as in release 3.1.

Reset bench and four-state check
--------------------------------

The reset bench gained case 6, a 50 ns power-on in mode B with ``clk_otl`` stopped in its low phase just after ``rd_valid`` rose, and case 7, a 50 ns power-on in mode A followed by requests for a tributary never enabled at ``clk_es`` edges 133 to 172 after ``es_rst_n`` is sampled high (commit 7bb774d).
Case 2 now judges the move at edge 4 and fails any cut handover phase.
``make reset-x`` runs the four-state power-on at 50 ns on the RTL and the routed netlist as a plain pass or fail (commit 5f5763c).

.. list-table::
   :header-rows: 1

   * - RTL or netlist
     - result
   * - release 3.3, 1.0 GHz (``make resets``)
     - ``RESETS PASS``, 180 runs; out of reset the shortest ``clk_es`` phase is 500 ps and the shortest cycle 1,000 ps; case 6 has ``rd_valid`` at 0 38.75 ns after the pins fall; case 7 answers 40 of 40 requests
   * - release 3.3, 1.1 GHz (cases 5, 6 and 7)
     - ``RESETS PASS``; shortest phase 454 ps, cycle 909 ps
   * - release 3.2 (commit c451e98), case 6 at each grade
     - 8 of 8 runs fail: ``rd_valid`` is 1 when the pins rise and falls 55.4 to 56.2 ns after they fell
   * - release 3.2, case 7
     - 4 of 4 runs fail at each grade: 29, 27, 24 and 21 of 40 requests answered at 1.0 GHz, 27, 25, 22 and 19 at 1.1 GHz
   * - release 3.3 with the ``clk_sys`` enable set at once by the power-on (``tests/cases/resets_mux_sys_on_at_power_on.sed``)
     - case 5 fails with phases down to 36 ps out of reset, case 2 with cut handover phases of 51 to 706 ps
   * - release 3.3 with the mux moved at edge 6 (``tests/cases/resets_power_on_edge_6.sed``)
     - case 6 fails, ``rd_valid`` 1 when the pins rise
   * - release 3.3 with the data path held until the mux reset ends (``tests/cases/resets_power_on_holds_data_path.sed``)
     - case 7 fails, 21, 19, 16 and 13 of 40 requests answered
   * - four-state power-on of 50 ns, routed netlist of release 3.3
     - ``RESET X PASS``; the data outputs and ``scan_out`` are known from 40.3 ns
   * - the same on the routed netlist of release 3.2
     - ``RESET X FAIL``; data outputs unknown until 61.2 ns, ``scan_out`` to the end of the run

Record and release runs
-----------------------

The layout changed, so the figures of ``runs/signoff.csv`` were renewed by ``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,goals --record`` for each configuration, with ``ir`` added for the 1.1 GHz one, on the working build of commit ecfe1e9 (commit 8ae9752).
The two record runs were first started side by side, and the 1.1 GHz one lost a routing tile to the out-of-memory killer; it was run again alone.
One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 8ae9752 is run r32_release: exit status 0 after 1 h 31 min (5,475 s, peak 13.6 GB), partly beside a CI run on the same commit, which passed in 872 s.
Its DEF and netlist equal those of the working build byte for byte.

.. code-block:: text

   PASS  faults       20 of 20 items passed, 261 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       20 of 20 items passed, 282 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eutin_es_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   RESET X PASS: 9 outputs known from 50.0 ns to 550.2 ns
   BENCH 1100 FAIL: 2 of 12 runs failed (restart, neighbour_switch)
   bench at 1.1 GHz: every run passed but the listed misses (restart, neighbour_switch), which failed as listed
   clk_es out of reset: 506305 phases and 253153 cycles judged, the shortest 500 and 1000 ps, 0 too short: pass
   RESETS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2 (r31_release)
     - release 3.3 (r32_release)
   * - setup, func_a at SS, 1.0 and 1.1 GHz
     - +137.0, +76.8 ps
     - +168.7, +81.0 ps
   * - hold at FF, ECO hold buffers
     - +10.4 ps, 2,215
     - +10.7 ps, 2,227
   * - power, logic power at 1.0 GHz
     - 92.27, 16.65 mW
     - 92.30, 16.70 mW
   * - power, logic power at 1.1 GHz
     - 101.10, 18.15 mW
     - 101.13, 18.19 mW
   * - drop VDD, VSS at 1.0 GHz
     - 9.04, 11.08 mV
     - 9.03, 9.85 mV
   * - drop VDD, VSS at 1.1 GHz
     - 9.92, 12.01 mV
     - 9.91, 10.80 mV
   * - insertion, mode difference, skew (``make insertion``)
     - 275.3 to 317.9 ps, 2.1 ps, 42.5 ps
     - 261.1 to 303.8 ps, 1.2 ps, 41.5 ps
   * - synthesized, placed cells
     - 42,638, 60,065
     - 44,262, 62,000
   * - SLVT share, utilization (own scripts)
     - 5.13 %, 58.91 %
     - 4.25 %, 59.24 %
   * - last scan-enable pin after the port, SS
     - 983.0 ps
     - 798.7 ps
   * - coverage, mutants
     - 99.4 and 99.2 %, 93.3 and 100 %
     - 99.4 and 99.2 %, 93.3 and 100 %

The worst VSS drop moved from beside the macro clock buffers of ``u_link`` (11.08 mV in release 3.2) to the pins of ``u_rctx`` (9.85 mV), close to the 9.84 mV of release 3.1, with the same power; the spot of release 3.2 was not traced, and it is gone in this placement.

What failed or went unchecked
-----------------------------

The locked testbench at 0.909 ns fails ``restart`` and ``neighbour_switch`` as in runs r26 to r31, so the 1.1 GHz grade is not signed off.
The reset bench runs on the RTL in zero-delay simulation, and the four-state check on the routed netlist without delays; the margin between the end of the ``clk_otl`` high phase and the opening of the ``clk_sys`` gate at a power-on rests on the design and the constraints, not on a timed simulation of the reset.
With ``clk_otl`` stopped high in mode B the clock gate holds ``clk_es`` high and a power-on cannot restart it; this was not simulated.
