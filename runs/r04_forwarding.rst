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

Later mutant runs
-----------------

Four mutants survived the first draw.
The overflow run then gained a case that fills a pair's queue with distinct beats, reads each slot while it waits, and reads the younger of two queued beats for one bank row after a page is freed and reused, which caught two of them (a wrong slot index in the forwarding select, and a stuck ``newest`` flag).
With seed 1 the bench now catches 28 of 30 mutants and 20 of 20 in control logic.

Two survivors stay, and no test was found for them:

* ``bank_we`` of one bank stuck at 1 writes stale data into the row that is being read at that edge.
  That row's beat is returned by the same read, and the row can be read again only after its page is freed and a new beat written, which reaches the bank no earlier than three cycles after the stale write, so no port shows it.
* The forwarding of an ``ENABLE`` into the write side's registered entry stuck off moves the accept and drop boundary by one beat inside the window in which the interface leaves the order free, so the prefix and suffix checks accept it.

A second draw (seed 2) left four other survivors that were not analysed: ``en_c`` of the ``clk_es`` AO222 stuck at 0 (shift mode is not run by the bench), a constant in the allocator's room test, ``bank_ce`` of pair 1 stuck at 1, and the ``cmd_done && owed`` condition of the command handshake.
They were analysed later, in run r13_neighbour_switch: two are caught by new tests, and no port shows the other two.
