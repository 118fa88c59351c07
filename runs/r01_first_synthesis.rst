r01 First synthesis and the write-queue depth
=============================================

The first synthesis of the full RTL, at the planned depth of 6 and 1.0 ns, gave 58,184 cells and 13,129 registers, against 40,000 cells in the plan's estimate.
Every ASAP7 flop has only an inverted output, so about 13,000 of the cells are inverters, and the write queues (26,444 cells with their banks) and the tributary table (17,514) are larger than planned.

The same RTL was synthesized at each accepted depth.

.. list-table::
   :header-rows: 1

   * - ``WQ_DEPTH``
     - 4
     - 5
     - 6
     - 7
   * - synthesized cells
     - 42,141
     - 50,996
     - 54,999
     - 60,437

One step moves 4,000 to 9,000 cells, not the planned 2,500.
Placement, the clock tree and hold repair add about 10,000 cells, so depth 4 comes nearest 50,000 placed cells.
The mixed-rate workload run was repeated at depth 4 with seeds 1 to 15, and every seed printed ``FIGURE queue_full_drops 0``.
``WQ_DEPTH`` was set to 4.

Not checked here: a workload longer than 12,000 cycles, and queue-full drops under patterns other than the workload's calendar.
