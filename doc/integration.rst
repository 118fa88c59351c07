Eutin-ES integration notes
==========================

Eutin-ES is delivered as one hardened block, ``eutin_es``, with its own clock mux, so the chip sees a block clocked from ``clk_sys`` or ``clk_otl`` at its south edge.
These notes give what the top level needs to place it, time it, power it and test it.
Ports and registers are specified in the Eutin-ES interface, and the sizes and budgets in the Eutin-ES specification.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the routed layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``eutin_es.gds`` (the macros are empty cells named after the kit's fakeram and fakeregfile views)
   * - abstract
     - ``eutin_es.lef``
   * - timing
     - ``eutin_es_slow.lib``, ``eutin_es_typical.lib``, ``eutin_es_fast.lib``, each written in a session of its own corner, from constraints without the input driving cell
   * - netlist
     - ``eutin_es.v``, with the eight scan chains stitched
   * - parasitics
     - ``eutin_es.spef``
   * - constraints
     - ``eutin_es_func_a.sdc``, ``eutin_es_func_b.sdc``, ``eutin_es_shift.sdc``, as read on the routed layout with the clock tree built
   * - clock insertion
     - ``eutin_es_insertion.txt``, the insertion delay of every ``clk_es`` sink in both modes

Clocks
------

The top balances its clock tree at the block's ``clk_sys`` and ``clk_otl`` pins, which stand side by side at the middle of the south edge.
Measured on the routed, extracted layout at SS, every ``clk_es`` sink lies 237.1 to 250.7 ps after ``clk_sys`` in mode A and 1.1 ps earlier in mode B, with a skew of 12.5 ps (``make insertion``).
The limits are 350 ps, 25 ps between modes at a sink, and 80 ps of skew.
The mux select is ``CTRL.CLK_SEL``, and every block on the same select must follow the clock-switch procedure of the Eutin-ES interface, with traffic stopped until ``STATUS.SWITCH_DONE`` reads 1 in every block.

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) ``scan_clk`` clocks ``clk_es`` and the APB clock alike, and ``scan_in[i]`` reaches ``scan_out[i]`` after 1,399 or 1,400 shifts.
The scan outputs end on registers with a synchronous reset, so they are known after reset in functional mode.

Power
-----

The block's own static drop is at most 1.71 % on either rail at 104.5 mW, fed from bumps on a 50 um grid over its M9 straps.
The 2 % limit is the block's alone because it is flat, so a chip grid that adds its own drop must share the 2 % with it.
Supplies are VDD and VSS on M9 straps 1.6 um wide, each net every 5.4 um.

Routing
-------

Signals use M1 to M7 inside the block, and M8 and M9 are the grid's.
Pins are on M4 (west and east edges) and M5 (south edge).
