r25 Clock-gate activity
=======================

A gate enable stuck at 1 only costs power, so the locked testbench cannot see it, and the draw of run r21 left such a survivor (a table entry's enable).
``make gate-activity`` now simulates the RTL of commit fe2cc20 with a probe bound to every ``es_clock_gate``, and counts the gated clock's edges in each phase of a short run in ``func_a``.
It fails unless it finds exactly the 308 register gates (the two clock-mux gates are left out), and judges three windows: idle after provisioning and after traffic, traffic and commands on tributaries 0 to 127 only, and a command window with one ``ENABLE``, ``DISABLE`` and ``CLEAR`` for tributary 200.

.. code-block:: text

   gates watched: 308 (256 table entries, 32 alarm groups, 4 bank write data, 16 write-queue entries), want 308
   reset: clk_sys cycles 0 to 246, 288 of 288 table and alarm gates passed an edge
   idle after provisioning: clk_sys cycles 5705 to 6005, 0 of 308 gates passed an edge
   selective: 2 queue-full drops, 1 overflow drops
   selective: clk_sys cycles 6005 to 7266, 79 of 128 active table gates and 6 of 16 active alarm gates passed edges
   selective: write-queue entry edges by pair 55 54 49 53, bank write data edges 275 276 278 276
   idle after traffic: clk_sys cycles 7326 to 7626, 0 of 308 gates passed an edge
   commands: clk_sys cycles 7626 to 8735, table entry 200 passed 2 edges, alarm group 25 passed 1
   GATE ACTIVITY PASS: 308 register gates watched, idle, selective and command windows clean

The run takes about 4 s.
``make gate-activity-bad`` holds one gate open in a copy of the RTL and must see the check fail on that gate and no other:

.. list-table::
   :header-rows: 1

   * - gate held open
     - first error
   * - table entry 200 (``u_trib.g_entry[200].u_gate``)
     - 300 edges in the 300 idle cycles, 1,261 in the selective window, 1,109 for one ``ENABLE`` and one ``DISABLE``
   * - write-queue entry 2 of pair 1
     - 300 edges in the 300 idle cycles
   * - bank write data of pair 3
     - 300 edges in the 300 idle cycles
   * - alarm group 20 (tributaries 160 to 167)
     - 300 edges in the 300 idle cycles, 1,261 in the selective window

Both targets run in ``make ci``.
They were not part of release run r24_release, whose ``make signoff`` sequence they joined only after it.
Inside the busy groups the edges are judged by group and window, not against each load condition cycle by cycle, and only ``func_a`` is run.
The power-on reset opens the gates here; ``es_rst_n`` alone is left to the testbench's reset runs.
The simulator warns that ``overflow`` and ``underflow_alarm`` of ``es_alarm_table`` have a second writer, because each of the 32 gated groups writes its own bits from a process of its own.
Synthesis, equivalence and the sign-off command's RTL checks accept it (run r24_release).
