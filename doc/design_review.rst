Eutin-ES design review
======================

The architecture of Eutin-ES was reviewed against the Eutin-ES requirements before any design work, by working concrete cases through it.
A second round worked five further cases through the revised design.
Every fix below is in the Eutin-ES specification, and no requirement was eased.
The runs named are those of the testbench, the two protocol models, the trial clock tree and the first full sign-off pass.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - After some commands both handshake toggles are 1. ``es_rst_n`` alone cleared only the ``clk_es`` half, so the next command looked acknowledged and was never executed, or the last one ran twice.
     - serious
     - Both halves are reset when either reset is asserted, each reset synchronized into the other clock. ``BUSY`` stays 1 through reset and the initialization sweep, and ``ABORTED`` reports a cut-off command.
     - ``reset_es``, ``reset_p``, ``reset_both``, with a command in flight and one right after the reset
   * - L2
     - A tributary has one unread beat, a request comes at cycle 0 and a beat at cycle 1. The reader gave the tail page back at cycle 2 while W2 acted on the old entry and wrote the beat into the freed page, which was later reused.
     - serious
     - Only a disabled tributary gives its tail page back, and not when W2 accepts a beat for it in that cycle. Each side's table update is forwarded into the other side's registered entry.
     - ``pipeline`` model, ``underflow_deprov``
   * - L3
     - A restart from a start link and another tributary's next-page prefetch needed two reads of ``u_link`` in one cycle on its single read port.
     - serious
     - Every request makes exactly one ``u_link`` read, in R2. The target row is decided in R3 and the bank is read in R4, and the latency stays six cycles.
     - ``pipeline`` model, ``restart``
   * - L4
     - With 256 tributaries each written once and given back, every write allocated a page and wrote ``u_wctx``, so a quota command could wait without end for a write cycle.
     - serious
     - ``enable`` moved to the tributary table, and only a disabled tributary gives a page back. A run of allocations is then at most 256 cycles, and a quota command completes within 300 cycles.
     - ``provision``
   * - L5
     - ``presetn`` alone in mode B cleared both clock enables, could cut a ``clk_es`` pulse short, stopped ``clk_es`` for about 44 ns and restarted it on ``clk_sys`` while the neighbouring blocks stayed on ``clk_otl``.
     - serious
     - The select register, the mux and its synchronizers are reset only while both resets are asserted. Either reset alone leaves ``clk_es`` running in its mode.
     - ``reset_p`` and ``reset_es`` in mode B, with ``clk_es`` phases and ``CLK_ACTIVE`` checked
   * - L6
     - A tributary within its quota can hold quota plus one pages, so the pool could run dry with every tributary within its quota.
     - minor
     - The specification states the pool rule, now a sum of (quota + 1) of at most 508 after case 4 below.
     - ``overflow``
   * - B1
     - About 140 ps from the ``clk_sys`` pin to the tree root plus 260 to 300 ps of LVT tree over 13,000 flops gave 400 to 440 ps against the 350 ps cap.
     - serious
     - The budget is 90 ps for driver and mux, 240 ps for the tree and 20 ps for derate. The ICG outputs and ``scan_clk`` meet in one AO222, the mux and tree cells are SLVT, and a trial tree is built before RTL freeze.
     - trial tree on the first placement, at SS with derates and ideal or global-route wires (estimate, before routing): insertion 251.5 to 266.1 ps in ``func_a`` and 250.6 to 265.3 ps in ``func_b``, skew 14.7 ps, mode difference 0.8 ps, setup slack +64.6 ps in ``func_a``; insertion script on the routed and extracted database
   * - B2
     - About 52 mW on 0.037 mm2 fed from points 50 um apart on M9 read about 2.4 % of drop before the rails and stacks were counted.
     - serious
     - The bump footprints (16 um squares on a 50 um grid) are the sources, and the budget is split as 1.3 % in the mesh and 0.5 % in stacks and rails. The M9 pitch is bounded by the rail drop and by the width of the two-port macros, so every macro is crossed by both nets.
     - IR check of the first full pass
   * - B3
     - The size table gave 31,000 + 10,000 = 41,000 placed cells at depth 6 and could not reach 50,000 at any depth, because it undercounted the write queues and the tributary table.
     - minor
     - The table is corrected to about 40,000 synthesized plus 10,000 placed cells. The depth is chosen within 4 to 7 after the first synthesis, and nothing is added to reach a size.
     - cell count by unit at the first synthesis
   * - B4
     - With the macros clocked 20 ps early, the path from a write-queue head flop to a bank data pin had about -8 ps of hold slack at FF against the macros' 50 ps hold.
     - minor
     - The macro lead (at most 30 ps) is a setup aid only, and one hold buffer is budgeted on every macro input.
     - hold at FF in the first full sign-off pass
   * - O1
     - A tributary's first beat and a request for it arrive at the same edge. W2 wrote the start link at the edge that captured R2's read of it, the macro returned the old link, and R3, seeing occupancy 1, followed it into another list. A read one beat behind its writer at a page crossing failed the same way.
     - serious
     - W2's link write is held for one cycle and R3 takes it in place of the macro data when R2 read the same link. A ``u_free`` entry is readable only from the cycle after its write.
     - ``pipeline`` model, ``odu4``, ``restart``
   * - O2
     - At ``WQ_DEPTH`` 4, five reads in a row of pair 0 while five second beats of pages in pair 0 arrive drop the fifth beat. A random 256-tributary model dropped beats at depths 4 and 5.
     - serious
     - The depth is chosen within 4 to 7 among the depths with no queue-full drop in the workload. Queue-full drops are counted apart, and the specification states the run of reads that is absorbed.
     - ``overflow`` (a run of ``WQ_DEPTH`` reads absorbed, a longer one dropping), ``workload`` (queue-full count 0)
   * - O3
     - A tributary holds page P with both beats written, and reads of both beats empty it while a third beat arrives. P went back to the FIFO once as a finished page and again as the tail page, while W2 allocated Q and wrote the link of P.
     - serious
     - Every page is freed exactly once, when the reader leaves it for the next page. An enabled tributary keeps its tail page, and only a disabled one gives it back, under the guard of L2.
     - ``page_protocol`` and ``pipeline`` models, ``underflow_deprov``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 17 15

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - A request reads the only beat of a disabled tributary's new page Q. It leaves the previous page P and finds the tributary empty, so it had to free P and give Q back in one cycle, two writes on the single write port of ``u_free``.
     - serious
     - A request frees at most one page. It frees P and leaves ``open`` set, and the next request finds the tributary empty, gives Q back and reports underflow.
     - ``page_protocol`` and ``pipeline`` models, ``underflow_deprov``
     - fixed: a request frees at most one page
   * - 2
     - A clock switch with traffic running. Each block's mux synchronizes the select on its own, so the last edges of the store, the demapper and the mapper on the old clock can differ by a cycle, and a beat or response in flight is lost or taken twice.
     - serious
     - No transfer is defined during a switch. Software stops traffic, waits seven cycles, writes ``CLK_SEL`` and polls ``SWITCH_DONE`` in every block before it starts again, and the store keeps its beats, contexts and alarms.
     - ``clock_switch``
     - fixed by the switch procedure and ``SWITCH_DONE``
   * - 3
     - The demapper keeps sending beats for a tributary after ``DISABLE``. With give-back blocked by any beat for it in W1 or W2, a steady stream of dropped beats blocked it at every request, so the drained tributary kept its page.
     - serious
     - Only a beat that W2 accepts in the same cycle blocks the give-back. Beats dropped because ``enable`` is clear never do.
     - ``pipeline`` model, ``underflow_deprov``
     - fixed: only a beat that W2 accepts blocks the give-back
   * - 4
     - With the sum of (quota + 1) at 512 and every tributary at its limit, a page freed by a read reached a prefetch only some cycles later, and a first beat in those cycles was dropped for want of a page although it was within its quota.
     - serious
     - A freed page goes straight into its pair's prefetch when that has room, so a page freed by a request sampled at edge k can start a page for a beat sampled at k + 3 or later. The pool rule is a sum of (quota + 1) of at most 508, which leaves four pages for the return path.
     - ``overflow``, with the pool filled to 508 under full-rate traffic
     - fixed: pool rule 508 with the return path, freed page usable at k + 3
   * - 5
     - ``es_rst_n`` was asserted asynchronously and reached the synchronous reset inputs of the data path at any point in a cycle. The path was untimed, so some registers could enter reset one edge before others and leave a write queue or table inconsistent.
     - serious
     - The synchronizer output passes two more plain ``clk_es`` registers before the data path. Assertion is timed, and every register enters reset on one edge, at most four cycles after the pin falls.
     - ``reset_es``, ``reset_both``, and setup of the reset paths at sign-off
     - fixed: two plain flops after the synchronizer

Changes after the plan
----------------------

Changes of the architecture made during implementation were worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 17 15

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The plan places each pair's write queue south of its bank channel. Every read looks up the queue of its pair, and the forwarded beat goes to the east-edge output registers, so each queue's cells are pulled across the whole width. Held in bands below the pairs, placement left 22.1 % of the die above detailed-route capacity with 1,416 mm of wire.
     - minor
     - The queues are placed without regions. The tributary table still sits in the middle and the write and read sides in the south-west and south-east, and the bank pins are driven from registers in the spare read cycle.
     - placement runs with and without regions (the runs record on the write queues under their pairs)
     - changed: 2.0 % above capacity and 882 mm without regions, setup slack unchanged
   * - C2
     - A full write queue that drains its head in the cycle after a forwarding lookup loads the new tail beat into that slot, and the forwarded data, read a cycle after the lookup, was the new beat of another tributary.
     - serious
     - The forwarded data is selected in the lookup cycle and registered in the egress beside the bank read.
     - ``overflow``, the queue-run and slot-forwarding cases
     - fixed
   * - C3
     - A scan chain that ends on a register without reset leaves its ``scan_out`` unknown after reset in functional mode.
     - minor
     - Every chain ends on a register with a synchronous reset, taken from another chain where a chain has none.
     - the four-state reset check on the final netlist
     - fixed

Release 2.0: clock gating
-------------------------

The register clock gates of release 2.0 were worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The tributary table was gated on commands alone. Tributary 3 is written at cycle n while its entry gate stays closed, so a request at n + 10 reads ``rd_underflow`` and the beat is lost. The scheduler's ``bank_ce`` and ``bank_we``, held from a drain into the next read, failed the same way.
     - serious
     - A gated group is exactly the flops that load on one enable, and its enable is every condition under which they change.
     - ``workload``, ``overflow`` and ``odu4``, with their pair conflicts, on the gated RTL
   * - G2
     - ``es_rst_n`` is low for 50 ns in mid-traffic while every entry gate is closed. The synchronous clear never reaches the entries, so tributary 7 keeps an occupancy of 5 and the alarm and ``irq`` of tributary 12 stay set.
     - serious
     - The reset is part of the enable of every gated group that has one.
     - ``reset_es`` and ``reset_both`` in mid-traffic
   * - G3
     - The insertion script took the clock pin of an ``ICGx2`` for a register sink. A gate at 235 ps with a 120 ps subtree puts its flops at 355 ps with 130 ps of skew, and the script still passed.
     - serious
     - The script walks through the gates to their flops, and fails unless its sink count equals the ``clk_es`` registers plus the twelve macros.
     - the script's failing case with a late gated flop (``make check-insertion-bad``)
   * - G4
     - One gate per unit saves little, because some entry of each large unit loads in every cycle. Logic power would stay near 27 mW against the 19.0 mW target.
     - serious
     - One gate per write-queue entry, per pair's bank write data and per tributary table entry, and one per eight tributaries for the alarm bits, as derived in the Eutin-ES specification, section Power.
     - the power figures of sign-off and the per-instance power by group
   * - G5
     - The floorplan check held the fixed core at 54.0 +/- 0.5 % utilization. Removing about 9,400 hold muxes takes 411 um2 or more out of the cells, so the first gated build fails the check.
     - minor
     - The outline stays the one fixed at the RTL freeze of release 1.0. The check holds the core to that outline and judges the 54 % on the cell area of that freeze, and it prints the utilization of release 2.0 beside it.
     - the floorplan check and its failing case (``make check-floorplan``, ``make check-floorplan-bad``)

The detailed plan of the clock gates was reviewed in turn, with the requirements and the plan alone, and gave four more faults.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - G6
     - The plan named the command terms of the table and alarm enables only as "a command names t". Taken from the APB command register, an ``ENABLE`` strobe of one cycle would meet a gate that nothing else opens, and the enable bit would stay 0; taken asynchronously, a ``CMD`` write or ``presetn`` would change a gate enable at any time against ``clk_es``.
     - serious
     - Every enable term is launched in ``clk_es``. The command terms are the sequencer strobes that also drive the flops' data, decoded with ``u_cdc.cmd_trib``, the ``clk_es`` copy of the tributary. The RTL was written so; the plan now says it.
     - ``provision`` and ``underflow_deprov`` (commands on tributaries with and without traffic), ``reset_p``; the crossings check of sign-off, which finds no crossing into a gate
   * - G7
     - The enable budget subtracted the gate's setup time on the wrong side and left out the derates and the route to the farthest pair, so it overstated the write-queue margin by about 80 ps.
     - minor
     - The required time is the flops' edge less the gate's lead, its setup time and the 30 ps uncertainty; the margin is quoted with derate and route.
     - the clock-gating setup checks of sign-off in every mode and corner
   * - G8
     - Calling the gates' clock pins sinks of the tree puts a pin that is 120 ps ahead of its flops into the 80 ps skew and the 350 ps insertion limits, which either fails skew or, balanced as a sink, puts its flops at about 380 ps.
     - minor
     - The sinks are the register and macro clock pins, those behind the gates included; a gate's clock pin is a clock-gating check point.
     - the insertion script, its sink count and its failing case with a late gated flop
   * - G9
     - The bank write data can load in 3 of 4 pairs in one cycle while queues drain, and a write-queue entry loads for any beat that finds its queue not empty, not only while a read holds the pair.
     - minor
     - The loads are stated as they are; the power estimate, which rests on average activity, is unchanged.
     - sign-off's power at the workload and its per-instance power by group

Release 3.0: the 1.1 GHz speed grade
------------------------------------

The plan of release 3.0 was read against the requirements, the release 2.0 sources and their sign-off results, and four faults were found before any work.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The sign-off command judges the drop at the 0.70 V of the typical corner, so a limit of 2 % admits 14.0 mV. At 1.1 GHz the VSS drop of release 2.0's grid, about 13.4 mV (estimate), passes ``ir_drop_pct = 2.0`` but breaks the specification's 12.6 mV, and the bump pitch rule gives 48.5 um, not the 50 um in use.
     - serious
     - ``ir_drop_pct = 1.8`` in both locked limit files (12.6 mV at 0.70 V), and a grid change for the drop at the macros.
     - the ir check of both sign-off configurations, with the drop in mV in the run record
   * - S2
     - The worst drop is at ``u_rctx`` (y = 18.7 um), below the lowest VSS feed at y = 36.55 um. M1, M2 and M8 run east to west, so only M9 carries current north to south, and the M9 straps are block pins. A fix of the mesh changes the VDD or VSS shapes, and a LEF equal to release 2.0's cannot be asked for.
     - serious
     - VDD and VSS shapes on M9 may change inside the bump footprints and are listed apart by the comparison.
     - ``make lef-compare``, with its failing cases on a moved signal pin and on a strap widened outside the footprints
   * - S3
     - The RTL change of the alarm bits renames them, so the per-group power table counts 0 alarm flops and passes.
     - minor
     - The script fails on a group that matches no flop.
     - ``make power-groups-bad``
   * - S4
     - The clock-switch bench runs with a 1 ps step and reads the phase limit as whole ps, so a 454.5 ps limit can never be met by a 454 ps steady phase.
     - minor
     - At 1.1 GHz every ``clk_es`` phase is judged against the steady ``clk_sys`` phases of the same simulation.
     - the clock switch at 1.1 GHz on the RTL, the netlist and with SDF (``make clock-switch-1100``, ``make clock-switch-timed-1100``)

The detailed plan of release 3.0 was then reviewed with the requirements and the plan alone, and gave ten more.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - S5
     - Releases 1.0 to 1.2 and the release 2.0 documents gave the drop as a share of 0.70 V against 2 %. Release 1.2's 1.85 % on VSS is 12.95 mV, 0.35 mV over the 12.6 mV limit, and the integration notes of release 2.0 gave 1.6 mV left for the chip where 0.36 mV were left.
     - serious
     - The release notes give every earlier drop in mV against 12.6 mV, release 1.2's as a miss, and the integration notes and the README give the drop and the margin in mV at both grades.
     - the figure ``ir_drop_mv`` of both sign-off runs, quoted in the README
   * - S6
     - ``runs/signoff.csv`` held only release 2.0's figures and no row for the 1.1 GHz configuration, so the record check of both release runs would fail.
     - minor
     - Both configurations were recorded from the release 3.0 layout before the release run.
     - the record check of both release runs
   * - S7
     - The locked bench runs at 1.0 GHz in both configurations, so the walk of the ``clk_sys`` phase against ``pclk`` at 0.909 ns is seen only by the power workload.
     - minor
     - Every run of the locked bench also runs with ``+period_ns=0.909`` first, on the RTL and on the routed netlist, with the clock period measured in each run.
     - ``make bench-1100``, ``make bench-1100-netlist`` and the failing case ``make bench-1100-bad``
   * - S8
     - The glitch case of the clock switch ran only at 1.0 GHz, and a 1.1 GHz run that lost its period would fall back to 1000 ps and still pass.
     - minor
     - A glitch case at 1.1 GHz, and every run requires the line that states its grade and period.
     - ``make clock-switch-glitch-bad-1100`` and the grade lines of each clock-switch run
   * - S9
     - The specification derived its budgets at 1.0 GHz only: the gate enables, the crossing bound, the clock switch rule, the clocks and the port budgets.
     - minor
     - Each is derived at both grades.
     - the 1.1 GHz sign-off timing at SS, gating checks included
   * - S10
     - The per-group power script failed only on a group that matched nothing, so a renaming of half the alarm flops would pass.
     - minor
     - Each group is held to the flop count of the RTL.
     - ``make power-groups-bad`` on the run's own table with every second overflow bit renamed
   * - S11
     - The supply shapes listed apart by the LEF comparison could lie anywhere.
     - minor
     - Only shapes inside a bump footprint are listed apart; any other difference fails.
     - ``make lef-compare-bad`` with a strap widened outside the footprints
   * - S12
     - The RTL change proof reads both releases with the current package, and left the alarm table out.
     - minor
     - The proof stops when the package differs from the release's. The alarm table's rewrite rests on the bench, the mutants and the sign-off RTL check, because the proof cannot model its clock gates.
     - ``make rtl-change-proof`` and ``make rtl-change-proof-bad``
   * - S13
     - A ``CLK_SYS_PS`` left in the shell would build the whole layout at another grade, and the hand-off checked the period of the ``func_a`` constraints only.
     - minor
     - The Makefile passes no ``CLK_SYS_PS`` from the shell to the flow, and the hand-off checks the period of all six constraint files.
     - ``make handoff``
   * - S14
     - Nothing in the build gave release 2.0's per-group power table for the comparison.
     - minor
     - The run record of release 3.0 gives both grades beside release 2.0's table from run r24_release.
     - the run record of release 3.0
