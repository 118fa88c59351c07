Runs
====

Each run that decided something has a record beside this table.
Slacks are in ps, in func_a at SS unless stated, and are estimates before extraction where the stage is before routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - decided
   * - r01_first_synthesis
     - synthesis, depths 4 to 7
     - by estimate only
     - 
     - 
     - 
     - 
     - 20,529 (cells, depth 6)
     - ``WQ_DEPTH`` = 4
   * - r02_queue_regions
     - global route estimate
     - +73.9 to +75.7
     - 0
     - not run
     - 2.0 to 22.1 % of the die above capacity
     - 
     - 
     - no regions for the write queues
   * - r03_trial_tree
     - clock tree on the first placement
     - +64.6
     - 0
     - +10.0
     - 
     - 
     - 
     - the mux and tree structure stays
   * - r04_forwarding
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - forwarded data taken in the lookup cycle
   * - r05_placement
     - placement, commit 201510d
     - +126.1
     - 0
     - not run
     - 1.8 % of the die above capacity
     - 
     - 21,027 (cells and macros)
     - placement meets 1.0 GHz with no RTL change
   * - r06_first_signoff
     - whole sign-off, commit f847bb5
     - +123.9
     - 0
     - +8.2 (FF)
     - 0 (routed)
     - 488
     - 38,457 (die)
     - buffer the mux registers and every port, repair slew in the ECO
   * - r07_power_grid
     - grid, power, ir, drc on a copy
     - +116
     - 0
     - +7 (FF)
     - 0 (routed)
     - 390 in the checked windows
     - 38,457 (die)
     - M8 across the macros, 1.6 um M9 straps
   * - r08_signoff
     - whole sign-off, commit 4aad822, SIGNOFF OPEN
     - +108.1
     - 0
     - +7.6 (FF)
     - 0 (routed)
     - 350 in the checked windows
     - 38,457 (die)
     - only the M8 grid markers stay open
   * - r09_signoff_pass
     - whole sign-off, commit 3092b2f, SIGNOFF PASS
     - +107.8
     - 0
     - +7.8 (FF)
     - 0 (routed)
     - 0
     - 38,457 (die)
     - M8 straps break cleanly; signed off
