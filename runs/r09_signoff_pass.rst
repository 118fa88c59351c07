r09 Clean M8 straps and SIGNOFF PASS
====================================

The whole run of r08_signoff left 244 markers of M8.L.1 (features shorter than 40 nm) and 106 of M8.S.1 (spacing under 40 nm) in the windows that the DRC deck checks, and the router's own check showed 3,735 Min Step and 862 Metal Spacing markers on M8.
They lay where an M8 strap narrowed around a via stack of the other net, where it partly covered a stack pad of its own net, and beside the fill strips that the grid builder leaves on M8, which the strap script had not counted as shapes.
The cuts from M8 to M9 were centred on the rail, so the half-width straps at the top and bottom core edges ended in short pieces.

The M8 straps are now always drawn at full width.
A strap breaks 0.08 um clear of any shape of the other net, widens over a pad of its own net with at least the 0.04 um minimum step or breaks clear of it, counts every M8 shape (fill strips too) as a pad, and drops pieces under 0.4 um and pieces with no cut to M9 (345 pieces).
Cuts to M9 now sit on the M9 strap wherever a piece overlaps it.

The whole sign-off command then ran on the layout of commit 3092b2f in 22 minutes and gave **SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has no rules), rebuilt, levels, faults and record (written to ``runs/signoff.csv``) had nothing to judge.

.. image:: r09_routed.png

.. list-table::
   :header-rows: 1

   * - figure
     - r08_signoff
     - r09
   * - DRC markers in judged rules
     - 350 (in 85 of 425 windows)
     - 0
   * - static drop VDD and VSS
     - 1.51 % and 1.71 %
     - 1.63 % and 1.85 % (12.9 mV)
   * - setup slack at SS, func_a, func_b, shift
     - +108.1, +339.1, +740.6 ps
     - +107.8, +342.3, +740.6 ps
   * - hold slack, worst (FF)
     - +7.6 ps
     - +7.8 ps
   * - clock latency and skew at the registers
     - 228 and 14.6 ps
     - 226 and 15.9 ps
   * - power at the workload
     - 104.5 mW
     - 104.5 mW
   * - placed cells, utilization
     - 57,865, 58.6 %
     - 57,854, 58.6 %

The M8 strap length fell by about 22 %, because straps now break around the macro pads, so the VSS drop moved from 1.71 % to 1.85 %, 0.15 % under the limit.
The M8 markers that remain lie only in rules that the deck notes as broken by stock blocks too (M8.W.2 rose to 4,296, mostly the 40 nm macro stack pads that now stand apart from their strap).
The deck checks 85 windows of 425 by its seed; the M8 layer of the whole die was also held to the deck's M8 rules in a separate run, with no marker in a judged rule.
