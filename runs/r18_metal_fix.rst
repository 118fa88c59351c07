r18 Release 1.2 by metal fix
============================

Release 1.2 raises ``irq`` for a command that ``es_rst_n`` cuts off, as a metal-only ECO on the routed layout of release 1.1, made from one of the spare cells that release 1.1 placed.
Releases 1.0 and 1.1 were rebuilt from committed files first (``make eco-layout``); the flow's own reports repeated r15 and r16 (setup +24.4 ps, 0 routing violations, 612 spare and tie cells), and every sign-off figure of the fix's layout equals release 1.1's of r16_eco.
The whole sign-off run of ``signoff/eutin_es_metal.toml`` (level ``eutin_es-1v2``) gave **SIGNOFF PASS** (30 checks) with the frozen table, the goals and the sixteen planted mutants, and was recorded with ``--record``.

Test first
----------

The bench patch was written from the interface, and its aborted-command case was run alone (``+test=irq_abort``) on both RTLs by ``make metal-case-release`` and ``make metal-case``.

.. list-table::
   :header-rows: 1

   * - RTL
     - aborted-command case
   * - release 1.1
     - fails: ``ERROR irq 0 with IRQ_EN set while ABORTED is set (edge 1795, 1795.000 ns)``, then ``ERROR irq rose 0 times after the cut with IRQ_EN set, expected once``, ``BENCH FAIL with 5 errors``
   * - release 1.2
     - ``BENCH PASS``, with ``irq rose 23.4 ns after es_rst_n cut a command and fell 15.0 ns after the next CMD write``

The case runs inside ``reset_es``, which fails the same way on the release 1.1 RTL, while the other eleven runs pass there.
A bench-wide check compares ``irq`` with ``IRQ_EN`` and (``ALARM`` or ``ABORTED``) at every alarm summary.
On the release 1.2 RTL all twelve runs pass, and coverage and mutants hold their bars:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed        lines 99.36 %, branches 99.19 %
   PASS  mutants      2 of 2 items passed        93.3 % of 30, 100 % of 20 in control
   PASS  faults       16 of 16 items passed

The two survivors of the draw are those of release 1.0 (r04_forwarding, r13_neighbour_switch).
The sixteen ``[[fault]]`` entries are the seven hand-made mutants of release 1.1's term (run outside make in r16_eco) and nine of release 1.2's, each a patch on the patched RTL in ``tests/cases/faults/``; the sign-off command planted each one and the bench caught it.

.. list-table::
   :header-rows: 1

   * - mutants
     - caught first by
   * - ``read_enable`` stuck at 1, stuck at 0, inverted; ``underflow`` inverted; ``&&`` as ``||``; the term stuck at 1; ``set_underflow`` stuck at 0
     - ``underflow_deprov`` (and 5 to 12 runs each)
   * - ``aborted`` stuck at 0, stuck at 1, inverted; ``||`` as ``&&``; ``IRQ_EN`` dropped or inverted; ``ALARM`` dropped; ``p_hs_reset`` or ``apb_cmd_pending`` in place of ``aborted``
     - ``reset_es`` (``aborted`` stuck at 0 and the reset in its place by ``reset_es`` alone)

Two of the first group are the same fault (``read_enable`` stuck at 0 and ``set_underflow`` stuck at 0).
``ALARM`` and ``ABORTED`` are never both set in the bench, because ``es_rst_n`` clears every alarm and a new command clears ``ABORTED``, so the ``||`` as ``&&`` mutant is caught through the alarm path only.

The fix
-------

In release 1.1's layout ``u_regs._087_`` (``AND3x1``) feeds the ``irq`` register from ``IRQ_EN``, ``ALARM`` (net ``_12701_``, an inverter of the alarm synchronizer's output ``_09327_``) and the inverted APB reset.
The alarm synchronizer and ``aborted`` keep only their inverted outputs (``_09327_``, ``_09328_``), so their OR is one ``NAND2x1`` of the two.
The stage (``make metal-layout``) took the free ``NAND2x1`` nearest to the two flops and the gate, by 45.6 um of summed pin distance:

.. list-table::
   :header-rows: 1

   * - spare cell
     - cluster
     - function now
   * - ``spare_10_05_nand2x1`` (``NAND2x1_ASAP7_75t_L``)
     - 10, at (98.1, 17.3) um
     - ``alarm_or_aborted`` = NAND of ``_09327_`` and ``_09328_``, that is ``ALARM`` or ``aborted``, into ``u_regs._087_/B``

Five nets changed: ``alarm_or_aborted`` is new, ``_09327_`` and ``_09328_`` gained the spare's inputs, ``_12701_`` lost ``u_regs._087_/B`` and ``spare_10_low`` lost the two tied inputs.
No cell was left without a load, because ``_12701_`` still feeds two inputs of ``_15631_``.
The pruning cut 7 of ``_12701_``'s 23 wiring pieces and 4 of ``spare_10_low``'s 99, and kept every piece of the two nets that gained a pin; both losing nets were then held with the rest.
In the scratch session 59,627 nets were held as special wiring (1,547,654 shapes), and M4 to M7 were closed around the fix but for 3 holes over kept M4 wiring of ``_09328_``; detailed routing of the three nets took 11 s.
The spliced DEF read back with 0 routing markers.
The first attempt rerouted the changed nets in full on M2 and M3, which tore out ``_12701_``'s M4 and M5 trunk and changed V3 to M5 as well; the pruning and the held, closed upper layers were the cure.

.. image:: r18_metal_fix.png

Kept wiring is dark grey, removed wiring orange, new wiring green (M2) and purple (M3); the red cell is the spare, the blue ones its cluster.

Masks
-----

``make metal-masks`` compares the GDS of releases 1.1 and 1.2 by XOR, mask by mask, and allows V1, M2, V2 and M3 only:

.. code-block:: text

   mask        start      final    xor um2
   M1        1471691    1471692     0.0000
   V1        2516189    2516190     0.0010
   M2         945488     945499     0.2800
   V2         315203     315210     0.0029
   M3         705531     705542     0.5251
   V3         126765     126765     0.0000
   M4         340230     340230     0.0000
   changed masks: V1 M2 V2 M3
   PASS only V1 M2 V2 M3 may change

V1 had to change for the cuts onto the spare's and the gate's pins and the two tied pins freed, M2 and M3 for the new branches and the cut ones, and V2 for the turns between them.
M1 keeps its drawn shapes, because the new V1 vias' M1 enclosures lie inside the cells' own pins.
The sign-off command counts those vias as M1 wiring, so M1 is left out of the frozen table's ``layers``, which proves V3, M4 and every mask above unchanged.

.. list-table::
   :header-rows: 1

   * - frozen figure (sign-off)
     - value
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 5
   * - base layers, clock tree, pins, outline
     - 0 changes each
   * - layers V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9
     - 0 changes each

``make metal-diff`` compared the routed netlists of both releases register by register:

.. code-block:: text

   PASS the ECO netlist differs from the release's at exactly 1 changed registers; 0 spare flops have no partner

The one differing point is the data input of ``u_regs.irq$_SDFF_PP0_``; the equivalence step's own lines are in the tools notes, section Equivalence.

Timing
------

``make metal-timing`` times setup at SS and hold at FF, each corner in a session of its own, on both releases' extracted layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - worst setup, func_a at SS
     - +24.4 ps
     - +24.4 ps
   * - worst hold at FF
     - +7.8 ps
     - +7.8 ps
   * - setup into ``u_regs.irq`` at SS
     - +9,791.8 ps
     - +9,782.3 ps (through the spare)
   * - hold into ``u_regs.irq`` at FF
     - +33.6 ps
     - +33.6 ps; +39.5 ps through the spare

Sign-off reads setup +38.2 ps (func_a), +316.2 ps (func_b), +757.5 ps (shift) at SS and hold +7.5 ps at FF, release 1.1's figures, and the goals of 38 ps and 7.5 ps hold.
The flow's final report of release 1.0 now labels its hold figure (+30.4 ps) as the slow corner's and adds ``eutin_es.fast.rpt``, timed at FF in a session of its own: +7.8 ps in every mode.

Other checks
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off IR, power, size
     - 1.85 % worst rail; 104.08 mW; 58,712 placed cells, 58.7 % utilization
   * - spares (``make metal-spare-check``, failing case ``metal-spare-check-bad``)
     - 576 spares and 36 tie cells, 1.04 %, 1 used, 575 left; the used spare drives its net and has no input on the tie net
   * - scan shift, reset (``make metal-layout-checks``)
     - 8 chains pass; 9 outputs known after reset
   * - insertion (same)
     - 222.3 to 240.3 ps, skew 16.7 ps, mode difference within 1.4 ps
   * - hand-off views (``make metal-view-compare``)
     - the fast view's clock-to-output 301.4 ps against 494.0 ps at SS, the figures recorded for release 1.1 in r17
   * - hand-off constraints
     - each of the three modes' files keeps the 575 spares left with ``set_dont_touch``

Not done here: the spares were not tried for any other fix, and the dont-touch mark in the hand-off constraints was not read into a top-level optimization.
