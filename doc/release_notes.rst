Eutin-ES release notes
======================

Release 3.3
-----------

Release 3.3 mends the power-on of release 3.2 in the RTL and rebuilds the layout from release 3.2's scripts, on the same outline, pins, bumps and macro placement.
Release 3.2 reset the data path at power-on edges 4 to 6 and moved the clock mux only at edge 6, because its mux reset set the ``clk_sys`` enable and cleared the ``clk_otl`` enable at once, which could cut a ``clk_otl`` phase.
A 50 ns power-on with ``clk_es`` stopped, or from an unknown state, then ended before the data path was reset, and the data path was held until edge 7, so beats and requests were accepted up to 20 ``clk_sys`` edges later than in release 3.1.
In release 3.3 the power-on is again one register, set at edge 4, which clears ``CLK_SEL``, the select and the ``clk_otl`` half of the mux.
The ``clk_sys`` half has no reset and turns on through its synchronizers once it sees the select and the ``clk_otl`` enable low, as in a clock switch, so the move cuts no phase and needs no data path reset ahead of it (Eutin-ES specification, sections Clock mux and Resets).
At the boundary the figures of release 3.1 hold again (Eutin-ES interface, section Resets): a power-on needs 50 ns from any state, ``clk_es`` runs on ``clk_sys`` from the fourth or fifth ``clk_sys`` edge after power-on edge 4, the data path takes the reset of ``es_rst_n`` before the pins of a 50 ns power-on rise even where ``clk_es`` was stopped, beats and requests are accepted from the 133rd ``clk_es`` edge after ``es_rst_n`` is sampled high, and APB from the second ``pclk`` edge after ``presetn``.

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 8ae9752 gave SIGNOFF PASS with the release bars for both configurations, each with 20 of 20 faults caught, ran every own check with its failing cases and both models, the four-state power-on at 50 ns included, and ended with exit status 0 (run r32_release).
Release 3.3 is signed off at 1.0 GHz only, for the reason given under Release 3.0: the locked testbench at 0.909 ns still fails ``restart`` and ``neighbour_switch`` in run r32_release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2 (r31_release)
     - release 3.3 (r32_release)
   * - setup, func_a at SS, 1.0 and 1.1 GHz
     - +137.0 and +76.8 ps
     - +168.7 and +81.0 ps
   * - hold at FF, hold buffers
     - +10.4 ps, 2,215
     - +10.7 ps, 2,227
   * - power and logic power at 1.0 GHz
     - 92.27 and 16.65 mW
     - 92.30 and 16.70 mW
   * - power and logic power at 1.1 GHz
     - 101.10 and 18.15 mW
     - 101.13 and 18.19 mW
   * - drop on VSS at 1.0 and 1.1 GHz
     - 11.08 and 12.01 mV
     - 9.85 and 10.80 mV
   * - ``clk_es`` insertion, mode difference, skew
     - 275.3 to 317.9 ps, 2.1 ps, 42.5 ps
     - 261.1 to 303.8 ps, 1.2 ps, 41.5 ps
   * - synthesized and placed cells
     - 42,638 and 60,065
     - 44,262 and 62,000
   * - SLVT share
     - 5.13 %
     - 4.25 %

Release 3.2
-----------

Release 3.2 mends the power-on of release 3.1 in the RTL and rebuilds the layout from release 3.1's scripts, on the same outline, pins, bumps and macro placement, with the clock-mux cells now placed at the clock pins.
In release 3.1 a power-on cleared only the clock mux and the select registers, at the fourth ``pclk`` edge from the first that sampled both pins low, so where ``es_rst_n`` had risen before that edge the mux moved ``clk_es`` to ``clk_sys`` under a data path that was out of reset.
In release 3.2 the power-on resets in two steps, each from one register: at edges 4 to 6 the data path, both halves of the command handshake and the APB registers, and from edge 6 the clock mux and ``CLK_SEL``, so a running ``clk_es`` changes its clock only under registers in reset, and the data path is released on ``clk_sys``.
At the boundary (Eutin-ES interface, section Resets): ``clk_es`` moves to ``clk_sys`` at power-on edge 6, at most 60 ns after the later pin falls, where release 3.1 moved it at edge 4; a power-on resets the data path also where ``es_rst_n`` rose before it took effect; APB accesses whose access phase ends at power-on edges 5 to 7 are ignored, and the first access after a power-on starts no earlier than its edge 6; and a power-on from an unknown state, or while ``clk_es`` is stopped, needs 70 ns where release 3.1 needed 50 ns.
The placer had put the clock-mux ICGs 54 um from the clock pins in the first layout of the new RTL, which took every ``clk_es`` sink 34 ps later and the latest to 354.7 ps, over the 350 ps limit; they and the ``clk_es`` AO222 are now placed at the pins.

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 22aded4 gave SIGNOFF PASS with the release bars for both configurations, each with 20 of 20 faults caught, ran every own check with its failing cases and both models, and ended with exit status 0 (run r31_release).
Release 3.2 is not signed off at either grade.
Its four-state reset check fails a 50 ns power-on from an unknown state on the one netlist of both grades, with the data outputs unknown until 61.2 ns and five ``scan_out`` bits unknown to the end of the run, and that run stood as a listed miss in ``signoff/pending`` (run r31_release).
The locked testbench at 0.909 ns also still fails ``restart`` and ``neighbour_switch`` at 1.1 GHz, for the reason given under Release 3.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1 (r30_release)
     - release 3.2 (r31_release)
   * - setup, func_a at SS, 1.0 and 1.1 GHz
     - +149.8 and +62.1 ps
     - +137.0 and +76.8 ps
   * - hold at FF, hold buffers
     - +9.8 ps, 2,221
     - +10.4 ps, 2,215
   * - power and logic power at 1.0 GHz
     - 92.16 and 16.56 mW
     - 92.27 and 16.65 mW
   * - power and logic power at 1.1 GHz
     - 101.02 and 18.08 mW
     - 101.10 and 18.15 mW
   * - drop on VSS at 1.0 and 1.1 GHz
     - 9.84 and 10.80 mV
     - 11.08 and 12.01 mV
   * - ``clk_es`` insertion, mode difference, skew
     - 262.5 to 307.1 ps, 2.1 ps, 42.5 ps
     - 275.3 to 317.9 ps, 2.1 ps, 42.5 ps
   * - synthesized and placed cells
     - 44,157 and 60,849
     - 42,638 and 60,065
   * - SLVT share
     - 6.26 %
     - 5.13 %

Release 3.1
-----------

Release 3.1 mends the reset pins of release 3.0 in the RTL and rebuilds the layout from release 3.0's scripts, on the same outline, pins, bumps and macro placement.
In release 3.0 the OR of the two pins was the clear of the power-on synchronizers of the clock mux and of ``CTRL.CLK_SEL``, so two single resets that touched for a few ns reset ``CLK_SEL`` and moved ``clk_es`` to ``clk_sys`` in mode B, and the APB side used its resets straight from synchronizers with an asynchronous clear.
In release 3.1 a power-on is one register on the APB clock, set once both pins have been sampled low at two consecutive ``pclk`` edges, and it alone clears the mux synchronizers and both select registers. Each pin has its own synchronizer in each clock that it resets, and one flop on the APB clock resamples each APB-side reset (Eutin-ES specification, section Resets).
At the boundary this moves three things, which the Eutin-ES interface, section Resets, states: pins low together for 25 ns or more are a power-on and for less than 9 ns are not, a power-on takes effect at the fourth ``pclk`` edge from the first that samples both low, and the APB side enters reset at the second ``pclk`` edge that samples its pin low, so a ``CMD`` write whose access phase ends at the first is still accepted, and cut off with ``ABORTED`` set when ``es_rst_n`` follows.
``irq`` rises at the edge that sets ``ABORTED``.

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit f2b333a gave SIGNOFF PASS with the release bars for both configurations, each with 20 of 20 faults caught, ran every own check with its failing cases and both models, and ended with exit status 0 (run r30_release).
The limit files of the lock now plan 50,000 cells, which the size check holds to 75,000 synthesized cells; release 3.1 has 44,157.
Release 3.1 is signed off at 1.0 GHz only, for the reason given under Release 3.0: the locked testbench at 0.909 ns still fails ``restart`` and ``neighbour_switch`` in run r30_release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (r26_two_grades)
     - release 3.1 (r30_release)
   * - setup, func_a at SS, 1.0 and 1.1 GHz
     - +141.9 and +59.8 ps
     - +149.8 and +62.1 ps
   * - hold at FF, hold buffers
     - +9.7 ps, 2,218
     - +9.8 ps, 2,221
   * - power and logic power at 1.0 GHz
     - 92.62 and 16.95 mW
     - 92.16 and 16.56 mW
   * - power and logic power at 1.1 GHz
     - 101.47 and 18.46 mW
     - 101.02 and 18.08 mW
   * - drop on VSS at 1.0 and 1.1 GHz
     - 9.83 and 10.80 mV
     - 9.84 and 10.80 mV
   * - ``clk_es`` insertion, mode difference, skew
     - 292.2 to 338.9 ps, 2.7 ps, 46.7 ps
     - 262.5 to 307.1 ps, 2.1 ps, 42.5 ps
   * - synthesized and placed cells
     - 42,346 and 60,588
     - 44,157 and 60,849
   * - SLVT share
     - 6.07 %
     - 6.26 %

Release 3.0
-----------

Release 3.0 is a speed grade of release 2.0: one routed layout built for 1.0 GHz, the requirements' clock, and for 1.1 GHz for a derivative chip, on release 2.0's outline, signal pins, bumps and macro placement (Eutin-ES specification, section Speed grades).
The layout is built and repaired at 0.909 ns, and the constraints take the ``clk_sys`` period of each grade from ``CLK_SYS_PS``.
Two setup paths of release 2.0 that would have failed at 1.1 GHz were cut in the RTL with the function kept cycle for cycle at the ports: the egress registers its data selects one stage early in eight copies, and the page allocator takes its pops from a one-hot pick (Eutin-ES specification, sections Read path and Loops that set the clock).
Both units are proved equal to release 2.0's RTL.
Each gated group of the alarm table writes its own alarm bits, which removed the simulator's warning about a vector written from 32 processes.
The macro stacks of the grid have a row of V5 cuts where the grid builder gave one cut, which took the worst drop from 12.245 mV to 9.83 mV at 1.0 GHz and to 10.80 mV at 1.1 GHz, against 12.6 mV; no M9 shape changed, and the abstract equals release 2.0's.
The README gives the figures of both grades (run r26_two_grades).
One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 11c2212 gave SIGNOFF PASS with the release bars for both configurations and stopped at its first own check, on a settings line that the floorplan check could not read (run r27_release); with that line fixed in commit 2f68262 the layout rebuilt byte for byte and every own check passed (run r28, in the same record).
The whole ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit b03e47d then gave SIGNOFF PASS with the release bars for both configurations, ran every own check with its failing cases and both models, and ended with exit status 0, on a layout byte for byte that of r26_two_grades (run r29_release).
Release 3.0 is signed off at 1.0 GHz only. Its 1.1 GHz grade passed the sign-off command but is not signed off, because the locked testbench, run at 0.909 ns by an own check, fails 2 of its 12 runs: its 1 ps step makes the clock 910 ps, which ``neighbour_switch`` reads as 1.0011 cycles against its 1.001 limit, and ``restart`` logs one full-rate window a cycle late (run r26_two_grades).

Release 2.0
-----------

Release 2.0 gates the clocks of the registers that hold data between loads, in the write queues, the bank write data, the tributary table and the alarm bits (Eutin-ES specification, section Clock gates).
The rules of releases 1.1 and 1.2 are part of its RTL and testbench, and the spare clusters are built by the main flow after global placement (Eutin-ES specification, section Spare cells).
The outline, the pins and the macro placement are those of release 1.2.
Release 2.0 is built from its sources by ``make signoff``, and the table below gives its figures.
One ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit ffd98fe gave SIGNOFF PASS with the release bars (run r23_release), and stopped later at the timed clock switch, whose leaf probe then lay behind a clock gate.
With the probe taken from the free-running registers, the whole ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit fe2cc20 gave SIGNOFF PASS with the release bars, ran every own check and ended with exit status 0 (run r24_release).
Logic power at the workload fell from 28.57 mW to 16.45 mW (92.11 mW in all, against 104.08 mW), setup slack at SS is +71.8 ps and hold slack at FF +9.1 ps, and every clock sink lies 281.8 to 331.1 ps after the clock pins, against 222.3 to 240.3 ps in release 1.2.
The abstract equals release 1.2's, and the timing models differ by the deeper clock tree (runs r21_clock_gating, r22_gated, r23_release and r24_release).

Release 2.0 is commit d290d74, whose RTL, constraints and flow are those of commit fe2cc20, the commit of run r24_release.
Its figures, as its README gave them, are below; the drop is the share of the 0.70 V at which sign-off judges it, and 1.75 % is 12.245 mV of the 12.6 mV limit.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup slack, all modes, SS
     - 0 or better
     - +71.8 ps (func_a), +323 ps (func_b), +711 ps (shift) (r22 at df6b879)
   * - hold slack, all modes, SS and FF
     - 0 or better
     - +9.1 ps (FF, shift), +10 ps (FF, func_a and func_b) (r22 at df6b879)
   * - logic power at the workload, ``power_mw - macro_power_mw``
     - at most 19.0 mW (release 1.2: 28.57 mW)
     - 16.45 mW of 92.11 mW (r22 at df6b879); flop power 5.51 mW against 14.92 mW, clock tree 3.24 mW against 7.09 mW (make power-groups, r24 at fe2cc20)
   * - write and read throughput, read latency, queue-full drops
     - 1 and 1 beat a cycle, 6 cycles, 0
     - 1.0 and 1.0, 6, 0 (bench workload, r24 at fe2cc20)
   * - clk_es insertion delay at every sink, gated flops included (own script, routed and extracted)
     - at most 350 ps
     - 281.8 to 331.1 ps (make insertion, r22 at df6b879)
   * - insertion difference between modes at a sink (own script)
     - at most 25 ps
     - 0.2 ps (r22 at df6b879)
   * - clk_es skew (own script)
     - at most 80 ps
     - 49.4 ps (r22 at df6b879)
   * - clock-gating setup and hold at every gate
     - met in every mode and corner
     - met: slack passes 72 of 72 items, gating checks included (r22 at df6b879, r24 at fe2cc20)
   * - static IR drop per rail (bumps as in the integration notes, What the top must provide)
     - at most 2 %
     - 1.62 % VDD, 1.75 % VSS (r24 at fe2cc20)
   * - signal and supply layers, routing, DRC, LVS
     - M1 to M7, M8 and M9; no marker
     - 0 router violations, 0 DRC markers in the sign-off draw and in six further draws (244 of 425 windows), LVS clean (r24 at fe2cc20)
   * - outline, pins, macro placement
     - release 1.2's; die area 38,450 to 38,465 um2
     - 240.192 x 160.110 um, 38,457.1 um2; LEF equal to release 1.2's (make lef-compare, r22 at df6b879, r24 at fe2cc20)
   * - utilization at the floorplan (own script)
     - 54 % of the frozen netlist
     - 53.92 % of the release 1.0 freeze's cells; this netlist fills 52.06 % (make check-floorplan, r24 at fe2cc20)
   * - SLVT share of cells (own script)
     - at most 25 %
     - 4.00 % (make vt-share, r22 at df6b879)
   * - placed cells
     - about 50,000 planned
     - 57,745 placed (taps and fill aside, r22 at df6b879), with 612 spare and tie cells and 1,353 ECO hold buffers; 41,809 synthesized
   * - coverage; mutants caught
     - 90 %; 85 % and 70 %
     - 99.4 % and 99.2 %; 93.3 % and 100 % (r24 at fe2cc20)
   * - faults planted by the sign-off command
     - each caught
     - 19 of 19: the irq and underflow-alarm terms, a write-queue gate enable stuck at 0, a table gate opened by its neighbour, and the gates' test enable cut (scan shift) (r24 at fe2cc20)
   * - shortest clk_es phase in a clock switch (own script)
     - at least 500 ps; with SDF no window phase under the steady state
     - 500 ps on the RTL and the routed netlist, 432 beats read back (r24 at fe2cc20); with SDF at SS and FF no window phase under the steady state (505/495 ps at the mux, 520/480 ps at a leaf at SS), 0 timing-check violations (r24 at fe2cc20)
   * - scan shift through every chain; no control output unknown after reset (own scripts)
     - 8 chains; none
     - 8 chains of 1,399 or 1,400 flops, all gated flops among them; none (routed netlist, r24 at fe2cc20)

Release 1.2
-----------

Release 1.2 is commit 92a7382.
It changed the rule of ``irq`` and was made in metal alone on the routed layout of release 1.1, from one of the spare cells that release 1.1 had placed.
The sources and scripts of release 1.1 were kept as they were, and the RTL and bench changes were patches in ``eco/1v2/`` of the release commit, applied to copies of the sources.

Change
~~~~~~

A command that ``es_rst_n`` cuts off raises ``irq`` as an alarm does (Eutin-ES interface, section Registers).
Releases 1.0 and 1.1 registered ``irq`` as ``IRQ_EN`` and ``ALARM`` alone, so software had to poll ``STATUS`` after every data path reset to learn whether a command had been cut off.
In ``u_regs`` the data input of the ``irq`` register took the ``aborted`` flag ORed with the synchronized alarm in place of the alarm alone.
``ABORTED`` was set and cleared as before, and the registers, their fields and reset values and the other outputs did not change.

Metal fix
~~~~~~~~~

In the layout of release 1.1, ``irq``'s register takes an ``AND3x1`` of ``IRQ_EN``, ``ALARM`` and the inverted APB reset, and ``ALARM`` reaches it through an inverter from the alarm synchronizer's inverted output.
Both ``ALARM`` and ``aborted`` are held in flops that give only an inverted output, so the OR of the two is one ``NAND2x1`` of those outputs.
The fix took the free spare ``NAND2x1`` nearest to the two flops and the ``AND3x1``, by the sum of the distances, fed it from the two flops' outputs and moved the ``AND3x1``'s ``ALARM`` input to its output.
No other cell was touched, and no cell was left without a load.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - what it did
   * - sources, synthesis, changed registers
     - as for release 1.1, on the RTL of release 1.1 with the patch of release 1.2. The only changed register was ``u_regs.irq``.
   * - netlist edit
     - On release 1.1's routed DEF, it checked that the ``AND3x1`` ahead of the register reads ``ALARM`` through one inverter, picked the spare, took its inputs off the cluster's tie net and reconnected the five nets that change.
   * - pruning
     - cut the wiring of each changed net that no longer led to one of its pins, piece by piece from the free ends, and kept the rest
   * - routing
     - In a scratch session, every unchanged net and each net that only lost pins became a special net whose shapes the router could not move. The nets that gained a pin kept their wiring, and obstructions on M4 to M7 around the fix, with holes over that wiring, kept the new wiring on M2 and M3.
   * - splice
     - copied the routing of the changed nets into release 1.1's DEF, whose other lines stayed as they were, and read the result back for the checks, the netlist and the extraction
   * - timing, comparison, masks
     - timing as for release 1.1 with the paths through the spare, the routed netlists compared register by register, and the GDS of both releases compared mask by mask

Only the masks V1, M2, V2 and M3 changed.
V1 changed for the cuts onto the spare's and the gate's pins, M2 and M3 for the new and the cut branches, and V2 for the turns between them.
M1 kept its drawn shapes, because the new vias' M1 enclosures lie inside the cells' pins.

Sign-off of release 1.2 (``signoff/eutin_es_metal.toml``, level ``eutin_es-1v2``) used a frozen table on release 1.1's DEF that kept the base layers (every cell and fill cell in its place), the clock tree, the pins and the outline, and proved every metal and via mask from V3 and M4 up unchanged.
Its goals allowed no cell to be added, removed, moved or resized and kept release 1.1's margins of 38 ps of setup and 7.5 ps of hold, and the command planted sixteen mutants of the new terms of releases 1.1 and 1.2.

Spare cells left
~~~~~~~~~~~~~~~~

Release 1.2 used ``spare_10_05_nand2x1`` of cluster 10, at (98.1, 17.3) um, as the OR of ``ALARM`` and ``aborted``.
The other 575 spare cells and all 36 tie cells stayed where release 1.1 had placed them, so every cluster kept the mix of release 1.1 except cluster 10, which had one free ``NAND2x1`` left.
The hand-off file ``eutin_es_spares.txt`` of release 1.2 listed the spares left, and each of its constraint files kept them with ``set_dont_touch``.

Sign-off and rebuild
~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the metal fix gave SIGNOFF PASS with all sixteen planted mutants caught, and every own check of the fix passed (run r18_metal_fix).
A clean rebuild of commit 368de36 repeated all three layouts byte for byte, and the whole runs of releases 1.1 and 1.2 passed with the release bars (run r19_release).
One ``make signoff METAL_SIGNOFF_FLAGS=--release`` on a clean clone of commit 92a7382 then rebuilt all three layouts byte for byte and gave SIGNOFF PASS for the whole runs of release 1.0 (29 checks), release 1.1 (30 checks) and release 1.2 with the release bars (31 checks, nothing open), and every own check of each release passed (run r20_release).

At that commit ``make handoff`` builds release 1.0 and its hand-off in ``build/handoff/``, ``make eco-layout`` and ``make eco-handoff`` build release 1.1 on top of it in ``build/eco/``, and ``make metal-layout`` and ``make metal-handoff`` build release 1.2 on top of that in ``build/metal/``.
All three releases are rebuilt and signed off from an empty build folder by the following commands, which took 3 hours 8 minutes in run r20_release:

.. code-block:: text

   git checkout 92a7382
   make signoff METAL_SIGNOFF_FLAGS=--release

.. list-table::
   :header-rows: 1
   :widths: 24 20 36 20

   * - target
     - limit
     - measured
     - run, commit
   * - aborted-command case (bench)
     - fails on the 1.1 RTL, passes on 1.2
     - ``ERROR irq 0 with IRQ_EN set while ABORTED is set`` on 1.1, ``BENCH PASS`` on 1.2
     - ``make metal-case-release``, ``metal-case``, r18, 8faa322
   * - mutants of the new terms of 1.1 and 1.2, planted by the sign-off command
     - each caught
     - 16 of 16 caught by the bench
     - r18_metal_fix, 8faa322
   * - cells added, removed, moved, resized (frozen)
     - 0
     - 0, 0, 0, 0
     - r18_metal_fix, 8faa322
   * - base layers, clock tree, pins, outline (frozen)
     - no change
     - no change
     - r18_metal_fix, 8faa322
   * - masks V3, M4 and every one above (frozen ``layers``)
     - no change
     - no change
     - r18_metal_fix, 8faa322
   * - masks that differ from release 1.1 (own script, GDS XOR)
     - only those the fix needs
     - V1, M2, V2, M3
     - ``make metal-masks``, r18, 368de36
   * - nets rerouted
     - only the changed nets
     - 5
     - r18_metal_fix, 8faa322
   * - netlist differences from release 1.1 (own script)
     - only at the ``irq`` register
     - only at ``u_regs.irq``
     - ``make metal-diff``, r18, 8faa322
   * - setup and hold slack
     - release 1.1's margins (goals 38 ps and 7.5 ps)
     - +38.2 ps (func_a, SS), +7.5 ps (FF)
     - r18_metal_fix, 8faa322
   * - new path through the spare, one corner a session
     - beside sign-off
     - setup +9,782.3 ps at SS, hold +39.5 ps at FF (``pclk``, 10 ns)
     - ``make metal-timing``, r18, 8faa322
   * - spare cells left (own script)
     - listed in the hand-off and kept there
     - 575 of 576 in the spare file, each kept by ``set_dont_touch`` in the hand-off constraints
     - ``make metal-spare-check``, ``metal-handoff``, r18, 8faa322
   * - coverage and mutants on the 1.2 RTL
     - 90 % lines and branches, mutants 85 % and 70 %
     - 99.4 and 99.2 %, mutants 93.3 % and 100 %
     - r18_metal_fix, 8faa322
   * - views against flat timing (own script)
     - as release 1.1
     - fast view's clock-to-output 301.4 ps against 494.0 ps in the slow view, release 1.1's figures
     - ``make metal-view-compare``, r18, 8faa322
   * - IR drop, insertion, skew, scan shift, reset
     - as release 1.1
     - 1.85 % worst rail (12.95 mV of the 0.70 V that sign-off judges at, over the 12.6 mV limit), 222.3 to 240.3 ps, 16.7 ps, 8 chains, no X
     - r18_metal_fix and ``make metal-layout-checks``, 8faa322
   * - DRC
     - no marker in a judged rule
     - 0 in the default draw of 85 windows and in each of 12 further draws (seeds 2 to 13, as on release 1.0), 283 distinct windows of 425. Of the 142 never checked, 37 lie wholly over a macro and 105 reach standard cells, routing or the core margin outside the macros.
     - r18_metal_fix, ``make drc-seeds``, ``drc-windows``, r19 and r20, cf094ee
   * - clean rebuild with the release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS (31 checks) with the release bars from one ``make signoff`` on a clean checkout, 16 of 16 faults caught, and the whole runs of releases 1.0 and 1.1 passing with their figures
     - r20_release, 92a7382
   * - hold at FF in a session of its own, flow's final report
     - labelled for what it is
     - +7.8 ps at FF (``eutin_es.fast.rpt``), while the +30.4 ps of ``eutin_es.slack.rpt`` is the slow corner's
     - ``make final``, r18, 56ef07d

Open points
~~~~~~~~~~~

At the release commit ``signoff/pending`` holds no row under a check of the sign-off command, because none fails on any release.
Its project rows list the open points below with their figures.
The sign-off command counts a via onto a cell pin as M1 wiring, so the frozen table of release 1.2 cannot hold M1, and the M1 row of the pending list starts with ``tool:``.
With version 1.6d of the command M1 still read three via changes, while the own GDS comparison found the M1 mask unchanged (run r20_release).
The DRC deck checked only the windows that its draws reached, and 105 windows outside the macros and 37 over them were never checked.
A draw picks the same windows on every release, so further seeds add fewer and fewer windows (85, 54, 35, 25, 21, 18 and 9 new windows for the first seven, and 3 to 10 for each of seeds 8 to 13, runs r17_release and r20_release).
Release 1.2 used one spare, and the other 575 were not tried for any fix.
Their ``set_dont_touch`` lines in the hand-off constraints were not read into a top-level optimization.

Release 1.1
-----------

Release 1.1 changed one rule of the underflow alarm and added spare cells.
It was made as an ECO on the routed layout of release 1.0 (commit 0bca280), whose RTL, bench and layout scripts were kept as they were.
The RTL and bench changes were patches in ``eco/``, applied to a copy of the sources.

Change
~~~~~~

An empty read of a tributary that is not enabled no longer set the tributary's underflow alarm (Eutin-ES interface, section Read port).
It still returned ``rd_underflow`` and the tributary's last page and was still counted in counter 3, so a deprovisioning raised neither ``ALARM`` nor ``irq``.
In ``u_alarm`` the registered alarm event ``set_underflow`` became the R3 underflow ANDed with the ``enable`` bit that R3 reads for the same request, which is the bit that decides the give-back.
The bench's reference model left the alarm open while an ``ENABLE`` or ``DISABLE`` for the tributary was in flight, and the ``underflow_deprov`` run gained a deprovisioning case under traffic.

ECO flow
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - what it did
   * - sources
     - copied ``rtl/`` and ``tb/`` and applied the patches
   * - synthesis
     - synthesized the patched RTL with the script and constraints of release 1.0
   * - changed registers
     - compared the two synthesized netlists register by register. The points that differed were the changed registers, here only the data input of ``u_alarm.set_underflow``.
   * - cones
     - took each changed register's fan-in cone from the new netlist back to registers, macros and ports, reading through buffers. The cone was 11 cells, an AND tree over the occupancy bits of the R3 entry with its ``enable`` bit, ``stage_valid`` and the data path reset.
   * - layout
     - On release 1.0's routed database, it added the cone cells and took each boundary signal from the net of its buffer tree nearest to the cell that reads it. Each cell was moved to the mean of its pins and legalized into free sites with every other cell locked. The register was reconnected, and logic left without a load was removed (none here, because the old data net also feeds counter 3 and the R3 give-back). The stage then added the spare cells and routed only the changed nets, whose old wires were removed first. Fill was taken out before placement and put back after routing.
   * - timing
     - timed setup at SS and hold at FF, each corner in a session of its own with extracted parasitics, so that neither corner took clock latency from the other
   * - comparison
     - compared the routed netlists of both releases register by register. They had to differ at exactly the changed registers, with the spare flops as the only registers without a partner.

Sign-off of release 1.1 (``signoff/eutin_es_eco.toml``, level ``eutin_es-1v1``) used the limits of release 1.0 and a frozen table on release 1.0's DEF that kept placement, clock tree, pins and outline.
Its goals kept every cell of release 1.0 in place and at its size, the setup slack at 38 ps or more and the hold slack at 7.5 ps or more, which are release 1.0's margins.

Spare cells
~~~~~~~~~~~

Release 1.0 had no spare cells, so no later fix could be made in metal alone.
Release 1.1 added 36 clusters, each of 16 spare cells and a ``TIELOx1``, 612 cells or 1.04 % of its 58,712 placed cells (run r16_eco).
The mix of a cluster and the rule that picks its bin are those that release 2.0 keeps (Eutin-ES specification, section Spare cells).
In release 1.1 the spares were marked do-not-touch in the database only, and neither the DEF, the netlist nor the constraints handed on carried the mark.
The centres below are from the routed layout of release 1.1 (run r16_eco), with the logic density of each bin.
Releases 1.1 and 1.2 share them, and release 2.0 places its clusters anew.

.. csv-table::
   :header: cluster, x (um), y (um), logic density

   0, 188.4, 37.1, 0.66
   1, 218.3, 47.2, 0.65
   2, 88.3, 57.1, 0.65
   3, 148.5, 77.1, 0.64
   4, 58.3, 47.2, 0.64
   5, 88.3, 137.0, 0.64
   6, 27.9, 67.0, 0.63
   7, 137.8, 27.0, 0.63
   8, 28.1, 147.2, 0.34
   9, 147.9, 147.2, 0.58
   10, 98.1, 17.3, 0.40
   11, 88.2, 97.2, 0.63
   12, 27.9, 97.3, 0.36
   13, 67.7, 17.1, 0.39
   14, 118.3, 57.4, 0.58
   15, 148.0, 107.2, 0.62
   16, 158.2, 47.1, 0.63
   17, 108.0, 37.1, 0.61
   18, 178.5, 17.1, 0.62
   19, 178.1, 57.2, 0.63
   20, 208.0, 67.2, 0.52
   21, 27.9, 127.2, 0.30
   22, 37.9, 47.2, 0.50
   23, 88.0, 77.1, 0.61
   24, 88.2, 117.2, 0.30
   25, 117.9, 17.1, 0.59
   26, 138.3, 47.2, 0.60
   27, 148.1, 127.2, 0.63
   28, 218.2, 27.1, 0.42
   29, 48.2, 57.0, 0.64
   30, 58.2, 27.1, 0.26
   31, 67.8, 37.3, 0.51
   32, 68.3, 57.6, 0.59
   33, 77.7, 47.1, 0.56
   34, 98.2, 47.1, 0.51
   35, 127.8, 37.3, 0.57

Sign-off and rebuild
~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the ECO layout gave SIGNOFF PASS with the frozen table and the new goals (run r16_eco).
Releases 1.0 and 1.1 were then rebuilt together from a clean clone of commit 1ed0053, and release 1.1 passed the release bars on that build (run r17_release).
Commit 92a7382 rebuilds it byte for byte together with releases 1.0 and 1.2, with the commands given for release 1.2 (run r20_release).
The sign-off figures of the metal fix of release 1.2 equal those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - figure
     - release 1.1
     - run
   * - deprovisioning case (bench)
     - fails on the 1.0 RTL, ``BENCH PASS`` on 1.1
     - r16_eco (``make eco-case-release``, ``eco-case``)
   * - setup slack at SS
     - +38.2 ps (func_a), +316.2 ps (func_b), +757.5 ps (shift)
     - r16_eco, r17_release
   * - hold slack at FF
     - +7.5 ps
     - r16_eco, r17_release
   * - cells added, removed, resized, moved (frozen)
     - 623 (11 patch, 576 spare, 36 tie), 0, 0, 0
     - r16_eco
   * - nets rerouted
     - 106, of which 62 changed by the stage and the rest moved by the router beside them
     - r16_eco
   * - netlist differences from release 1.0 (own script)
     - only at ``u_alarm.set_underflow``, and 36 spare flops without a partner
     - r16_eco (``make eco-diff``)
   * - placed cells, utilization
     - 58,712, 58.7 %
     - r16_eco
   * - static drop, power at the workload
     - 1.63 % VDD and 1.85 % VSS of 0.70 V (11.41 and 12.95 mV), 104.08 mW
     - r16_eco
   * - coverage and mutants
     - 99.36 and 99.19 %, mutants 93.3 % and 100 %
     - r16_eco
   * - views against flat timing (own script)
     - within 0.1 ps of release 1.0's
     - r17_release (``make eco-view-compare``)
   * - DRC in judged rules
     - 0 in the default draw and in seeds 2 to 7, 247 windows of 425
     - r17_release

Release 1.1 was signed off on its ECO layout (runs r16_eco and r17_release).
Its spare cells were not used for a fix until release 1.2.

Release 1.0
-----------

Release 1.0 is commit 0bca280, the first signed-off layout of the block.
Rebuilt from a clean checkout by ``make signoff``, its whole sign-off run gave SIGNOFF PASS in ``func_a``, ``func_b`` and ``shift`` at SS and FF (29 checks), ``signoff run --release`` on the same build gave SIGNOFF PASS with nothing open, and every own script passed (run r15_release).
That build repeated the layout of commit 7cb8a62 exactly, so the figures below, recorded from that layout as run r14_signoff, are the release's.
Release 1.0 alone is rebuilt and judged with the release bars by the following commands, and ``make signoff`` took 30 min 17 s in run r15_release:

.. code-block:: text

   git checkout 0bca280
   make signoff
   signoff run signoff/eutin_es.toml --release

Figures from the sign-off command are at SS for setup and at FF for hold, in all three modes, with extracted parasitics and the 5 % derates.
The own scripts are named.

.. list-table::
   :header-rows: 1
   :widths: 24 20 36 20

   * - target
     - limit
     - measured
     - run, commit
   * - setup slack, all modes, SS
     - 0 or better
     - +38.2 ps (func_a), +315.8 ps (func_b), +757.5 ps (shift)
     - r14_signoff, 7cb8a62
   * - hold slack, all modes, SS and FF
     - 0 or better
     - +7.5 ps (FF)
     - r14_signoff, 7cb8a62
   * - write and read throughput
     - 1 beat a cycle each
     - 1.0 and 1.0
     - r14_signoff (bench ``workload``), 7cb8a62
   * - read latency
     - at most 6 cycles
     - 6
     - r14_signoff (bench, every run), 7cb8a62
   * - queue-full drops in the workload
     - 0
     - 0
     - r14_signoff (bench ``workload``), 7cb8a62
   * - ``clk_es`` insertion delay, both modes (own script, routed and extracted)
     - at most 350 ps
     - 222.3 to 240.3 ps
     - ``make insertion``, r14, 7cb8a62
   * - insertion difference between modes at a sink (own script)
     - at most 25 ps
     - 1.4 ps
     - ``make insertion``, r14, 7cb8a62
   * - ``clk_es`` skew (own script)
     - at most 80 ps
     - 16.7 ps
     - ``make insertion``, r14, 7cb8a62
   * - static IR drop per rail (bumps as in the Eutin-ES integration notes)
     - at most 2 % of the 0.63 V slow supply, 12.6 mV
     - 1.63 % VDD, 1.85 % VSS of the 0.70 V typical supply that sign-off judges at, 11.41 and 12.95 mV: VSS misses the limit by 0.35 mV
     - r14_signoff, 7cb8a62
   * - signal and supply layers
     - M1 to M7, M8 and M9
     - met, 0 router violations
     - r14_signoff, 7cb8a62
   * - DRC
     - no marker in a judged rule
     - 0 in the 85 of the die's 425 windows of 10 um that the sign-off command draws by its seed, and 0 in each of 12 further draws (seeds 2 to 13), 283 distinct windows with the first
     - r14_signoff, 7cb8a62, and r17_release, 1ed0053
   * - LVS
     - clean
     - clean (metal traced to the cells' pins, because the kit has no device deck)
     - r14_signoff, 7cb8a62
   * - outline (locked goal 38,450 to 38,465 um2)
     - 3:2, 54 % at the floorplan
     - 240.192 x 160.110 um die, 38,457.1 um2, 53.92 %
     - r14_signoff, 7cb8a62 (fixed at RTL freeze, r05_placement)
   * - SLVT share of cells (own script)
     - at most 25 %
     - 1.06 %
     - ``make vt-share``, r14, 7cb8a62
   * - placed cells
     - about 50,000 planned
     - 58,089 (taps and fill aside)
     - r14_signoff, 7cb8a62
   * - line and branch coverage
     - at least 90 %
     - 99.4 % and 99.2 %
     - r14_signoff, 7cb8a62
   * - mutants caught
     - 85 % of 30, 70 % of 20 in control
     - 93.3 % and 100 %
     - r14_signoff, 7cb8a62
   * - shortest ``clk_es`` phase in a clock switch (own script)
     - at least 500 ps in zero delay, and with delays no window phase under the steady state
     - 500 ps on the RTL and the routed netlist in zero delay. With SDF at SS, 509/491 ps at the mux and 518/482 ps at a leaf in steady state and in every switch window, 432 beats read back.
     - ``make clock-switch``, ``clock-switch-netlist``, ``clock-switch-timed``, r14, 7cb8a62
   * - scan shift through every chain (own script)
     - 8 chains
     - 8 chains of 1,399 or 1,400 flops pass
     - ``make scan-shift`` on the routed netlist, r14, 7cb8a62
   * - no control output unknown after reset (own script)
     - none
     - none, RTL and routed netlist
     - ``make reset-x``, r14, 7cb8a62
   * - ``scan_en`` tree in shift (own script, measured only)
     - timed at 10 ns
     - last pin 455.5 ps after the port, worst slew 165.5 ps
     - ``make scan-enable``, r14, 7cb8a62

Power at the workload was 104.1 mW, 75.5 mW of it in the macros, because the sign-off command adds the specification's macro power to each macro's own Liberty power (run r14_signoff).
The IR figure holds at that power and only with the bump pattern of the Eutin-ES specification, section Bumps.
The own scripts were run on the routed layout of 7cb8a62 as run r14: ``make handoff RUN=r14``, ``make insertion``, ``make checks`` (scan shift, four-state reset, Vt share), ``make scan-enable``, ``make clock-switch``, ``make clock-switch-netlist``, ``make clock-switch-timed``, ``make check-floorplan`` and ``make model``, each with its failing case.

Open points
~~~~~~~~~~~

Two mutants of the first draw and two of the second survive, because no port shows them.
The reasoning is in runs r04_forwarding and r13_neighbour_switch, and the mutant bars pass.
The hold slack of +7.5 ps at FF is thin.
The VSS drop of 1.85 % passed sign-off's limit of 2 %, but sign-off judges the drop at the 0.70 V of the typical corner, where it is 12.95 mV, and the specification's limit is 2 % of the 0.63 V slow supply, 12.6 mV.
The VSS drop of releases 1.0 to 1.2 therefore misses the limit by 0.35 mV, and it was first read so in the review of release 3.0 (the Eutin-ES design review, Release 3.0, S5); a chip that uses release 1.2 must allow for it.
The drop holds only with the bump pattern of the Eutin-ES integration notes (run r14_signoff).
Releases 1.1 and 1.2 kept both figures.
Figures through the SRAMs are estimates, because their timing views are typical only.
