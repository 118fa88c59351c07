r11 Clock switch on the routed netlist with delays
===================================================

Until r09 the clock-switch simulation of the routed netlist ran in zero delay, so the glitch-freeness of the mux was shown as logic only.
``flow/sdf.tcl`` now writes the SDF of the routed, extracted layout at SS and at FF, one corner a session, from the func_a constraints with the tree built, and ``make clock-switch-timed`` runs the clock-switch testbench on the routed netlist annotated with it, at the maximum delays for SS and the minimum for FF.
It was first run on the layout of r10 before the scan-enable tree; the figures below are from the final layout of r14_signoff.
Every cell of the netlist (57,970) and every macro was annotated; the 309 wire delays left out end at the output ports, which have no load inside the block.

The testbench switches five times each way with tributaries provisioned and beats buffered, following the switch procedure, and reads back all 432 beats at each corner.
It measures the shortest high and low phase at the mux output (``u_clk.u_es_sel.u_cell``, pin Y) and at the clock pin of the register that the port budgets count from, apart for the steady state and for each switch window.
A window runs from the select write until ``STATUS.SWITCH_DONE``, and a phase in it counts for the old clock up to the gap (a low phase longer than 1 ns) and for the new clock after it.
The run fails on a window phase shorter than the steady-state phase of the same clock, on a switch with no gap, on a lost beat, or on a timing-check violation after the resets (the first flop of each synchronizer aside, since it samples another clock by design).

Results
-------

Phases in ps, high / low.

.. list-table::
   :header-rows: 1

   * - corner
     - probe
     - steady ``clk_sys``
     - steady ``clk_otl``
     - windows ``clk_sys`` to ``clk_otl``
     - windows ``clk_otl`` to ``clk_sys``
   * - SS
     - mux output
     - 509 / 491
     - 722 / 709
     - 509 / 491, 722 / 709
     - 509 / 491, 722 / 709
   * - SS
     - leaf register
     - 518 / 482
     - 731 / 700
     - 518 / 482, 731 / 700
     - 518 / 482, 731 / 700
   * - FF
     - mux output
     - 503 / 497
     - 718 / 713
     - 503 / 497, 718 / 713
     - 503 / 497, 718 / 713
   * - FF
     - leaf register
     - 506 / 494
     - 721 / 710
     - 506 / 494, 721 / 710
     - 506 / 494, 721 / 710

No window phase is shorter than the steady-state phase of its clock, so the mux switches without a glitch at both corners.
The shortest gap, in which ``clk_es`` stays low, is 2.39 ns at SS and 2.35 ns at FF at the leaf.
No timing check fails after the resets at either corner.

The steady phases differ from 500 ps and 715.5 ps because falling edges arrive later than rising ones.
At the mux output this is 9 ps at SS, 6.4 ps of it in the AO222 (27.3 ps rising and 33.7 ps falling from A1 to Y), and the clock gate and wires give the rest; the tree adds about 9 ps, so the leaf sees 18 ps.
On the r10 layout the timing report agreed: the leaves rose at 216.0 to 230.3 ps and fell at 232.6 to 254.7 ps at SS.
The leaf register differs between the corners because the register nearest the mean arrival is picked at each.

The judgement was seen to fail: ``make clock-switch-glitch-bad`` lays a 200 ps pulse over the mux output probe in the first switch gap, and the run fails with ``ERROR glitch at mux output: clk_otl high phase of 200 ps``.
The same pulse on the timed SS netlist also failed; that was run once by hand and is not a make target.

Notes
-----

The testbench first drove and sampled the ports 100 ps after the clock port edge, which gave 6,000 setup and hold violations at the port registers and a read latency of 7 in the timed run.
It now counts from the leaf edge, drives at 20 % of the period and samples at 70 %, inside the windows that the port budgets allow; the zero-delay runs are unchanged.
The SDF is written plain (about 214 MB a corner), because the simulator reads no compressed SDF.
SDF writing takes about 6 s and a simulation about 5 s a corner.
Not run: a switch with the neighbours' muxes on the same select in this timed netlist (the bench run of r13_neighbour_switch covers that at RTL and on the netlists).
