r07 Power grid for the measured power
=====================================

The first whole run (r06_first_signoff) read a static drop of 6.42 % on VDD and 9.34 % on VSS, against 2 %, and 488 markers of M7.W.2 in the grid.
The drop files of that run (``ir/VDD.voltage.csv``, ``ir/VDD.current.csv`` and the same for VSS) were read before any change.

Three causes were found.

* The two-port macros draw about 10 mA a net each, because the command counts 7.0 mW for each of them (its Liberty power plus the locked 1.5 mW).
  The M8 straps stopped 0.5 um short of every macro, so all of ``u_wctx``'s current came down two VDD straps on M9 from its north edge, a load spread over 33.6 um and fed from one end at 0.5 ohm/um, about 42 mV of the 45 mV.
  ``u_rctx`` had only one VSS strap over it, 24 um from the nearest VSS bump.
* Most bump footprints at x = 70.1 and 170.1 um sit over the banks, and with no M8 there, those bumps reached the cells only along M9, so the cells at the north edge between the banks dropped 35 to 43 mV.
* Every M7.W.2 marker was the M7 pad of a macro stack: five cuts at 0.16 um pitch make a pad 0.672 um wide, against 0.64 um.

The grid was changed as follows.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - M8 straps
     - 0.12 um in every other row gap, stopping 0.5 um short of the macros
     - 0.18 um on every rail of its own net, across the macros, broken where a stack of the other net lands
   * - M9 straps
     - 0.8 um at 5.4 um pitch
     - 1.6 um at 5.4 um pitch, centres unchanged
   * - macro stacks
     - 0.16 um cut pitch, five columns
     - 0.2 um cut pitch, at most four columns (M7 pad 0.632 um)

Results, with the command's ``--only grid,power,ir,drc,routing,slack`` on a copy of the project:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - VDD drop
     - 6.42 % (45.0 mV)
     - 1.51 % (10.6 mV)
   * - VSS drop
     - 9.34 % (65.4 mV)
     - 1.71 % (11.9 mV)
   * - M7.W.2 markers
     - 488
     - 0
   * - setup, hold
     - +123.9, +8.2 ps
     - +116, +7 ps

The new M8 straps brought 272 markers of M8.L.1 and 118 of M8.S.1 in the windows that the deck checks, where a strap narrows around a pad of the other net or only partly covers a pad of its own net.
The split of the drop between mesh and stacks was not measured against the 1.3 % and 0.5 % budget.
