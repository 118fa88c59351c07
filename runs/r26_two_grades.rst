r26 Release 3.0 layout at two speed grades
=========================================

The layout of release 3.0 was built once at the 1.1 GHz constraints (``CLK_SYS_PS`` = 909) from commit 7a73da7's RTL, constraints and grid (the later commits up to c2516f8 change checks, hand-off and documents only), and judged by both sign-off configurations with the checks that give the recorded figures (``--only bench,size,placement,routing,slack,power,ir,exceptions,constrained,goals --record``), and by ``--only drc,lvs``.
Its figures went into ``runs/signoff.csv`` for ``eutin_es`` and ``eutin_es_1100`` (commit c2516f8).
The whole sign-off with the release bars is run r27_release.

Causes and fixes
----------------

Release 2.0's sign-off at SS had 14 endpoints under the 91 ps that 0.909 ns takes away.
The worst was ``u_egress.forward_valid`` to ``rd_data[68]`` (+71.8 ps): one flop drove all 256 data multiplexers through an OR5, an inverter and a buffer of fan-out 28, 250 ps ahead of the first AO332.
The egress now registers its data selects one stage earlier in eight copies of 32 bits each.
The next was the page hand-off, ``g_pair[0].u_wq.count[1]`` to ``u_alloc.pf_slot`` (+76.1 ps), where the pick was encoded and compared back to a pair index ahead of the slot enables.
The pops now come from a one-hot form of the pick, and each slot's value is formed with and without a pop.
Both units are proved equal to release 2.0's RTL (``make rtl-change-proof``, with its failing case), the allocator by 468 equivalence points and the egress by induction of length 3 from a reset.

Release 2.0's drop map put its worst points at the two-port macros (VSS 12.245 mV at ``u_rctx``, VDD 11.34 mV at ``u_wctx``), 3 to 8 mV above the cells beside them.
The grid builder's macro stacks had rows of four cuts on every level but V5, which it made a single cut.
The pdn stage now puts one V5 cut under each V6 cut.
On release 2.0's routed layout, with the sign-off command's own drop script, workload and sources, this alone took the drop to 9.83 mV on VSS and 9.04 mV on VDD.
M9, the bumps and the abstract are unchanged.

The flow builds and repairs at 909 ps.
Its own slack at SS was +60.1 ps after placement (ideal clocks), +17.0 ps after the tree, +40.2 ps after routing and in the final stage, with +9.8 ps of hold at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (r22, r24)
     - 3.0 at 1.0 GHz
     - 3.0 at 1.1 GHz
     - limit
   * - setup, func_a at SS
     - +71.8 ps
     - +141.9 ps
     - +59.8 ps
     - 0
   * - setup, func_b and shift at SS
     - +323, +711 ps
     - +335.9, +673.3 ps
     - +335.9, +673.3 ps
     - 0
   * - hold at FF
     - +9.1 ps
     - +9.7 ps
     - +9.7 ps
     - 0
   * - power at the workload, logic power
     - 92.11, 16.45 mW
     - 92.62, 16.95 mW
     - 101.47, 18.46 mW
     - logic 19.0 and 20.9 mW
   * - static drop, VDD and VSS
     - 11.34, 12.245 mV
     - 9.06, 9.83 mV
     - 9.94, 10.80 mV
     - 12.6 mV (2 % of 0.63 V)
   * - insertion, skew, modes (``make insertion``)
     - 281.8 to 331.1 ps, 49.4 ps, 0.2 ps
     - 292.2 to 338.9 ps, 46.7 ps, 2.7 ps
     - the same layout
     - 350, 80, 25 ps
   * - synthesized, placed cells
     - 41,809, 57,745
     - 42,346, 60,588
     - the same layout
     - about 50,000 planned
   * - SLVT share (``make vt-share``)
     - 4.00 %
     - 6.07 % of cells
     - the same layout
     - 25 %

The worst setup path at 1.1 GHz is ``u_rce.resp_hit`` to ``g_pair[1].u_wq.newest[1]``, the read hit into the write-queue pointers, at +59.8 ps.
Routing (6 of 6 items), DRC (85 of 425 windows, 0 markers in the judged rules) and LVS passed; the drop, power and slack checks passed at both grades.

Per-group power (``scripts/power_groups.py`` on each run's per-instance table, in mW; release 2.0's from run r24_release):

.. list-table::
   :header-rows: 1

   * - group
     - 2.0
     - 3.0 at 1.0 GHz
     - 3.0 at 1.1 GHz
   * - flops
     - 5.51
     - 5.58
     - 6.08
   * - write-queue entries
     - 1.34
     - 1.34
     - 1.44
   * - tributary table entries
     - 0.06
     - 0.06
     - 0.07
   * - bank write data
     - 0.70
     - 0.69
     - 0.75
   * - alarm bits
     - 0.00
     - 0.00
     - 0.00
   * - egress flops
     - 0.95
     - 1.02
     - 1.11
   * - register clock gates
     - 0.27
     - 0.22
     - 0.24
   * - clock tree buffers
     - 3.24
     - 3.43
     - 3.70

The 40 select flops of the egress add 0.07 mW at 1.0 GHz.

What failed or was not run
--------------------------

The first attempt ran both configurations side by side, and the kernel stopped one routing tile of each for lack of memory; the checks were then run one configuration at a time.
The locked bench at 0.909 ns (``make bench-1100``) fails two of its twelve runs, ``restart`` and ``neighbour_switch``, on the RTL and on the routed netlist, for reasons inside the bench: its 1 ps step gives a 910 ps clock, which ``neighbour_switch`` reads as 1.0011 cycles against its 1.001 limit, and ``restart`` logs one full-rate window a cycle late where a task timed by ``pclk`` lands between a ``clk_sys`` edge and its stimulus.
Both read every beat back, and both pass at 0.908 ns and at 1.0 ns; they are listed misses of the target.
Coverage, mutants, gate-level runs, equivalence, the RTL check, crossings and faults were not run here, and are in run r27_release.
