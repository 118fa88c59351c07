r04 Forwarding from a full write queue
======================================

The first bench runs on the complete RTL passed nine of ten runs.
The overflow run failed in a run of four reads of one pair while second beats were written to that pair every cycle:

::

   request at edge 10784 for tributary 134, expected its beat 1 written at edge 10783
   response at edge 10790 carried beat 1 of tributary 73, written at edge 10787

The queue registered the forwarding hit in the lookup cycle and read the slot a cycle later.
In between, the full queue drained its head, which was the hit slot, and loaded the new tail beat into the same slot at the same edge.

The data is now selected in the lookup cycle and registered in the egress beside the bank read, at a cost of 256 flops.
All ten runs then passed, and the mutant check caught 26 of 30 mutants over all modules and all 20 in control logic.

.. list-table::
   :header-rows: 1

   * - 
     - before
     - after
   * - bench runs passing
     - 9 of 10
     - 10 of 10
   * - read latency
     - 6
     - 6
