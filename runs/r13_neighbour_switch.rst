r13 Neighbour muxes, test mode and the second mutant draw
=========================================================

The bench drove the ports from its own copy of ``clk_es``, so the switch procedure had never met neighbour muxes that change on other edges, and four survivors of the second mutant draw (seed 2) were not analysed.
Two bench runs were added, one case was added to ``overflow``, and the RTL is unchanged.

Neighbour muxes
---------------

In ``neighbour_switch`` the demapper and mapper stand-ins are clocked by two more instances of ``es_clock_mux``, each with its own synchronizers, on the same select as the store's ``CTRL.CLK_SEL``.
Their selects move one old-clock period before or after the store's register loads it, and a third instance, given the select at the store's own edge, is the reference for the measured lead and lag.
Four switches (both ways, each neighbour leading once a direction) run with eight tributaries provisioned and 48 beats buffered at each switch, following the procedure of the Eutin-ES interface.

.. code-block:: text

   switch 1 to clk_otl at 1296.500 ns, traffic stopped, 48 beats buffered
     demapper mux: last clk_sys edge -1.00 cycles, first clk_otl edge -1.00 cycles from the store's (select one cycle early)
     mapper mux: last clk_sys edge 1.00 cycles, first clk_otl edge 0.00 cycles from the store's (select one cycle late)
   1660 beats written by the demapper, 1660 read back intact by the mapper, over 4 switches
   BENCH PASS

With ``+traffic_through_switch`` the same run keeps traffic going through the switches and fails, and ``make neighbour-switch-bad`` passes only on that failure:

.. code-block:: text

   ERROR repeated beat 44 of tributary 2 at the mapper, expected beat 45 (edge 1354, 1360.266 ns)
   BENCH FAIL after 8 errors

On the new clock a neighbour's first edge came up to two ``clk_sys`` cycles from the store's, one more than the interface names for the last edges on the old clock; the procedure covers both, since no transfer is defined until ``STATUS.SWITCH_DONE`` is 1 everywhere.

Test mode
---------

``test_mode`` runs with ``test_mode`` = 1 and ``scan_en`` = 0, so ``clk_es`` and the APB clock come from ``scan_clk`` through the mux, with APB set-up, commands, traffic, the pool filled, counters and ``irq`` checked against the reference model.
The bench moves its APB strobes onto the ``scan_clk`` edges in this run.

Mutants of the second draw
--------------------------

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - after
   * - ``en_c`` of an AO222 clock select stuck at 0 (``es_clock_sel``; the draw hits ``u_apb_sel``, and both cells were tried by hand)
     - survived
     - caught by ``test_mode``
   * - a constant bit of the allocator's room test inverted (``es_page_alloc``, line 105, pair 0 only)
     - survived
     - caught by the new ``overflow`` case, which dries the pool and then frees two pages of one pair and starts two pages on consecutive edges, for each pair
   * - ``bank_ce`` of pair 1 stuck at 1 (``es_bank_sched``, line 56)
     - survived
     - survives, no port shows it
   * - ``cmd_done && owed`` inverted as the load condition of ``es_result`` (``es_cmd_cdc``, line 175)
     - survived
     - survives at the interface's clocks

``bank_ce`` stuck at 1 differs only where the real enable is 0, and then the pair had no read, drain or direct write in the cycle before, so its write enable is 0 and the extra access is a read.
The bank's read data is used only for a granted read of that pair, one edge after it, before a later extra read changes it.
With no drain and no read the pair's queue is empty, so no forwarding hit or forwarded data comes from it either.

The inverted load condition changes ``es_result`` only in the one ``clk_es`` cycle after the acknowledge toggles, and from the next edge on it holds ``cmd_result`` again.
The APB side captures it at the third APB edge after the toggle at the earliest, at least two APB periods (20 ns) later, and no new command can change ``cmd_result`` before that.
A copy with the mutant passes all twelve runs; it does fail ``odu4`` when ``clk_sys`` runs at 25 or 30 ns, a clock outside the interface, and the bench has no run left for it (twelve is the sign-off command's limit).

Figures
-------

From the sign-off command's bench, coverage and mutant checks on commit ea33d42.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, seed 2, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - mutants caught, seed 1, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the two survivors of r04_forwarding)
   * - bench runs
     - 10
     - 12, about 5 s together against the 40 s budget

Not run here: the two new runs on a routed netlist in the sign-off command's gate-level check; that check runs them in the whole sign-off runs that follow.
