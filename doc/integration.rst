Eutin-ES integration notes
==========================

Eutin-ES is delivered as one hardened block, ``eutin_es``, with its own clock mux, so the chip sees a block clocked from ``clk_sys`` or ``clk_otl`` at its south edge.
These notes give what the top level needs to place, time, power and test it, and what it must provide.
Ports and registers are specified in the Eutin-ES interface, and the sizes and budgets in the Eutin-ES specification.
Release 3.3 is one layout built for two speed grades of ``clk_sys``, 1.0 GHz and 1.1 GHz, and the top takes the views of the grade that it runs.
The 1.0 GHz grade is signed off and the 1.1 GHz grade is not: its views (``eutin_es_1100_*``) pass the sign-off command, but the locked testbench run at 0.909 ns passes only 10 of its 12 runs, because its 1 ps step makes the clock 910 ps, which ``neighbour_switch`` reads as 1.0011 cycles against its 1.001 limit, and ``restart`` logs one full-rate window a cycle late.
The measured figures below are release 3.3's, from run r32_release.
The Eutin-ES release notes give the figures of the earlier releases.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed layout, with a listing of their checksums (``eutin_es_listing.txt``) whose first line names the run and commit.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``eutin_es.gds`` (the macros are empty cells named after the kit's fakeram and fakeregfile views)
   * - abstract
     - ``eutin_es.lef``, with M1 to M9 blocked over the whole outline
   * - timing
     - ``eutin_es_MODE_CORNER.lib`` for the modes ``func_a``, ``func_b`` and ``shift`` and the corners ``slow``, ``typical`` and ``fast``, nine models at 1.0 GHz, each written in a session of its own from that mode's constraints without the input driving cell, and the same nine at 1.1 GHz as ``eutin_es_1100_MODE_CORNER.lib``
   * - netlist
     - ``eutin_es.v``, with the eight scan chains stitched
   * - scan chains
     - ``eutin_es_scan_chains.txt``, each chain's ``scan_in`` and ``scan_out``, length and flops in shift order, traced in the routed database
   * - parasitics
     - ``eutin_es.spef``
   * - constraints
     - ``eutin_es_func_a.sdc``, ``eutin_es_func_b.sdc``, ``eutin_es_shift.sdc`` at 1.0 GHz and ``eutin_es_1100_func_a.sdc``, ``eutin_es_1100_func_b.sdc``, ``eutin_es_1100_shift.sdc`` at 1.1 GHz, as read on the routed layout with the clock tree built, each with a ``set_dont_touch`` for every spare and tie cell. Each file stands alone and reads no other file, and the two sets differ only in the ``clk_sys`` period and what follows from it (port budgets and crossing bounds).
   * - clock insertion
     - ``eutin_es_insertion.txt``, the insertion of every ``clk_es`` sink in ``func_a`` and ``func_b`` and their difference
   * - spare cells
     - ``eutin_es_spares.txt``, every spare and tie cell with its cluster, cell and place

The timing models were compared with the block's own flat timing on its SPEF for each mode at SS (run r12_handoff_views).
Their setup arcs equal flat timing without the block's 30 ps setup uncertainty, to 0.1 ps, because a model carries the derates but not the uncertainty, which the top applies.
Their clock-to-output arcs carry no derate and lie within 0.5 ps of flat timing without derates.
The arcs of a model do not depend on the period, so each model of the 1.1 GHz set has the arcs of its 1.0 GHz twin and a library name of its own; the period and the budgets come from the constraints of the grade.
A model includes the internal clock tree (about 260 to 310 ps), so the top must time it with propagated clocks.
The models leave out the exceptions that end inside the block, so the top must keep its own: the maximum delay and false hold path of ``scan_out`` in the functional modes, and the asynchronous reset pins.

What the top must provide
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - requirement
   * - bumps
     - VDD bumps centred at x = 20.1 + 50 i um (i = 0 to 4) and y = 17.55 + 50 j um (j = 0 to 2), VSS bumps at the same x and y = 42.55 + 50 j um, each with a footprint of at least 16 um square landing on the block's M9 straps. The drop figure below holds only with this pattern or a denser one.
   * - drop in the chip grid
     - The limit is 2 % of the 0.63 V slow supply, 12.6 mV, counted from the bump footprints. The block's worst drop is 9.85 mV (VSS) at 1.0 GHz and 10.80 mV (VSS) at 1.1 GHz, so 2.75 mV and 1.80 mV are left for anything between the bumps and the block. Release 2.0's notes gave 0.25 % (1.6 mV) left, which mixed the 0.70 V of sign-off with the 0.63 V of the limit; its 12.245 mV left 0.36 mV. With bumps landing on the block, the chip grid carries none of its current.
   * - clock balance point
     - The top balances its tree at the block's ``clk_sys`` and ``clk_otl`` pins, which stand on adjacent tracks at the middle of the south edge. Every ``clk_es`` sink lies 261.1 to 303.8 ps after those pins.
   * - clock switch
     - Every block on the same ``CTRL.CLK_SEL`` is switched together with the procedure of the Eutin-ES interface, section Clock switch: traffic stopped, reads drained, and ``STATUS.SWITCH_DONE`` read as 1 in every block before traffic resumes.
   * - deprovisioning
     - Software deprovisions a tributary by sending ``DISABLE`` and letting the mapper read the tributary until it returns ``rd_underflow``, which gives its last page back. That empty read raises no alarm and no ``irq``, because the tributary is disabled, so an underflow alarm means that an enabled tributary was read empty. Counter 3 still counts every underflow response, deprovisioning and reads of tributaries never enabled included, so it cannot tell the two apart. A deprovisioning that overlaps an ``ENABLE`` of the same tributary may raise the alarm (Eutin-ES interface, section Read port).
   * - spare cells
     - The block carries 576 spare cells and 36 tie cells in 36 clusters, named ``spare_*`` and listed in ``eutin_es_spares.txt``. Their inputs are tied low and their outputs are open. The hand-off constraints keep each of them with ``set_dont_touch``, and the top's flow must read those lines into any optimization of the block's netlist, because the DEF and netlist carry no mark.
   * - test mode
     - ``test_mode`` changes only while ``clk_sys``, ``clk_otl``, ``pclk`` and ``scan_clk`` are stopped, because it selects the clock and no mode times it.
   * - resets
     - ``es_rst_n`` and ``presetn`` are each held low for at least 50 ns, both together at power-on with ``clk_sys`` and ``pclk`` running, from any state. The pins count as a power-on when they are low together for 25 ns or more, and never when for less than 9 ns, so two single resets that touch for less than that keep ``CTRL.CLK_SEL`` and ``clk_es`` in their mode, as each reset alone does. A power-on moves ``clk_es`` to ``clk_sys`` from its fourth ``pclk`` edge, with no phase cut short, also where ``es_rst_n`` has already risen. Beats and requests are accepted from the 133rd ``clk_es`` edge after ``es_rst_n`` is sampled high, and APB from the second ``pclk`` edge after ``presetn`` (Eutin-ES interface, section Resets).
   * - pins
     - West and east pins are on M4 and south pins on M5, on the die edge. The abstract blocks M1 to M9 over the whole outline, so no top-level wire crosses the block, and no keep-out beyond the outline is needed.
   * - port timing
     - The budgets of the Eutin-ES specification, section Port budgets, count from the mean clock arrival at the port registers; every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output as loading 10 fF. At 1.1 GHz the outside shares of ``func_a`` are 409 ps for ``wr_*``, 364 ps for ``rq_*`` and 500 ps for ``rd_*``; the APB and scan budgets stay 4.0 ns.

Interrupts
----------

``irq`` is a level output in the ``pclk`` domain, and an alarm or a command cut off by ``es_rst_n`` raises it (Eutin-ES interface, section Registers).
On ``irq`` software reads ``STATUS``.
When ``ALARM`` is 1, it finds the tributaries with alarms by ``STATUS`` commands and clears them with ``CLEAR``.
When ``ABORTED`` is 1, it waits until ``BUSY`` reads 0 after the data path reset and then starts the next command, or sends the cut-off command again, which is safe because every command is idempotent.
Starting a command clears ``ABORTED``, and ``irq`` falls once no alarm is left.
Clearing ``CTRL.IRQ_EN`` drops ``irq`` whatever ``STATUS`` holds.

Clocks
------

Measured on the routed, extracted layout at SS (``make insertion``, run r32_release), every ``clk_es`` sink, the flops behind the register clock gates included, lies 261.1 to 303.8 ps after its clock pin, the modes differ by 1.2 ps at every sink, and the skew is 41.5 ps, at both grades.
The limits are 350 ps, 25 ps between modes at a sink, and 80 ps of skew.
Through a clock switch the mux passes no phase shorter than the steady-state phase of the same clock, with cell and wire delays at SS and FF, at both grades (run r32_release).

In ``shift`` (``test_mode`` = 1) ``scan_clk`` clocks ``clk_es`` and the APB clock alike, and ``scan_in[i]`` reaches ``scan_out[i]`` after 1,404 or 1,405 shifts.
``scan_en`` is timed in ``shift`` with its 4.0 ns budget, and its tree reaches the last scan-enable pin 798.7 ps after the port at SS (run r32_release).
The scan outputs end on registers with a synchronous reset, so they are known after reset in functional mode.

Power
-----

.. list-table::
   :header-rows: 1

   * - grade
     - power at the workload
     - logic power
     - drop, VDD
     - drop, VSS
   * - 1.0 GHz
     - 92.3 mW
     - 16.7 mW
     - 9.03 mV
     - 9.85 mV
   * - 1.1 GHz
     - 101.1 mW
     - 18.2 mW
     - 9.91 mV
     - 10.80 mV

The power is the workload's as sign-off counts it, and the drop is fed from the bump pattern above, against 12.6 mV (2 % of 0.63 V); the rest of the power is the macros' as sign-off counts it (run r32_release).
The 2 % limit is the block's alone because it is flat.
Supplies are VDD and VSS on M9 straps 1.6 um wide, each net every 5.4 um, and the block has no other supply.

Estimates
---------

The SRAM macros have typical views only, so these figures are estimates: the timing of every path that starts or ends at a macro pin at SS and FF (carried with a 10 % macro derate), the macro share of the power (75.6 mW of 92.3 mW at 1.0 GHz, 82.9 mW of 101.1 mW at 1.1 GHz), and the drop that follows from that power.

Changes at the boundary from releases 3.1 and 3.2
-------------------------------------------------

Release 3.3 keeps the outline, signal pins, bump pattern and macro placement of releases 2.0 to 3.2, and its abstract compares equal to release 2.0's (``make lef-compare``, run r32_release).
A power-on takes effect at its fourth ``pclk`` edge, as in release 3.1, and ``clk_es`` runs on ``clk_sys`` from the fourth or fifth ``clk_sys`` edge after it, with no phase cut short (Eutin-ES interface, section Resets).
Against release 3.2, a power-on needs 50 ns again from any state, it no longer resets the data path or the APB registers where a pin has risen before it takes effect, and beats, requests and APB accesses are accepted as after ``es_rst_n`` and ``presetn`` alone.
The layout was rebuilt from the same scripts, so the timing models, the SPEF and the spare places change: every sink lies 261.1 to 303.8 ps after the clock pins, against 275.3 to 317.9 ps in release 3.2, and the worst clock-to-output of ``rd_data`` in the slow ``func_a`` model is 516.5 ps (view comparison of run r32_release), so the top's port budgets and balance must be taken from the new models.
The block's worst drop is 9.85 mV at 1.0 GHz and 10.80 mV at 1.1 GHz, against 11.08 and 12.01 mV in release 3.2, so more is left for the chip grid (What the top must provide).
The scan chains keep their lengths of 1,404 or 1,405 flops, in the order of the new placement.

Changes at the boundary from release 3.0
----------------------------------------

Release 3.1 keeps the outline, signal pins, bump pattern and macro placement of releases 2.0 and 3.0, and its abstract compares equal to release 2.0's (``make lef-compare``, run r30_release).
The reset pins behave as the Eutin-ES interface, section Resets, states: a power-on needs both pins low together at two consecutive ``pclk`` edges and takes effect at the fourth edge from the first, two single resets that touch for less than 9 ns leave ``CTRL.CLK_SEL`` and ``clk_es`` as they are, and the APB side enters reset at the second ``pclk`` edge that samples its pin low.
Software that asserts ``es_rst_n`` while a ``CMD`` write is in its access phase must read ``STATUS.ABORTED`` after the reset, because a write that ends at the first edge that samples the pin low is accepted and then cut off.
The layout was rebuilt from the same scripts, so the timing models, the SPEF and the spare places change: every sink lies 262.5 to 307.1 ps after the clock pins, against 292.2 to 338.9 ps, and the worst clock-to-output of ``rd_data`` in the slow ``func_a`` model was 518.4 ps (view comparison of run r30_release), so the top's port budgets and balance must be taken from the new models.
The scan chains keep their lengths of 1,404 or 1,405 flops, in the order of the new placement.

Changes at the boundary from release 2.0
----------------------------------------

Release 3.0 keeps the outline, signal pins, bump pattern and macro placement of release 2.0, and the top can take it in place of release 2.0.
The abstract compares equal to release 2.0's in size, pins, pin shapes and obstructions (``make lef-compare``, against the abstract rebuilt from release 2.0's commit), and no VDD or VSS shape on M9 changed: the grid change is a row of V5 cuts in every macro stack, inside the block.
The new boundary items are the 1.1 GHz constraints and models, named ``eutin_es_1100_*``.
The timing models differ from release 2.0's because the layout was rebuilt at 0.909 ns: every sink lies 292.2 to 338.9 ps after the clock pins, against 281.8 to 331.1 ps, and the clock-to-output of ``rd_data`` in the slow ``func_a`` model is 572.5 ps, against 550.5 ps, and in the fast one 343.0 ps, against 327.3 ps, so the top's port budgets and balance must be taken from the new models.
Power at the workload at 1.0 GHz is 92.6 mW, against 92.1 mW, and the drop fell from 12.245 to 9.83 mV.
The scan chains are 1,404 or 1,405 flops long, against 1,399 or 1,400, and the spare places in ``eutin_es_spares.txt`` change with the layout.

Changes at the boundary from release 1.2
----------------------------------------

Release 2.0 keeps the outline, pins and macro placement of release 1.2, so the abstract, the pin positions and the bump pattern stand as they were.
The abstract compares equal to release 1.2's in size, pins, pin shapes and obstructions (``make lef-compare``).
The register clock gates change only the logic and the clock tree inside the block, so only the timing models and the power differ.
The clock tree is deeper, because the gated flops sit behind a gate and a subtree: every sink is 281.8 to 331.1 ps after the clock pins, against 222.3 to 240.3 ps, so the clock-to-output of ``rd_data`` in the slow ``func_a`` model grew from 494.0 to 550.5 ps and in the fast one from 301.4 to 327.3 ps, and the top's port budgets and balance must be taken from the new models.
Power at the workload fell from 104.1 to 92.1 mW, and logic power from 28.6 to 16.4 mW.
The spare clusters are placed with the logic, so the places in ``eutin_es_spares.txt`` change with the layout, and every one of the 576 spares is free.
