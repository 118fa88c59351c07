r02 Write queues under their pairs
==================================

The plan places each pair's write queue directly south of its bank channel.
Placement was run with the queues held there by regions, and without.

.. list-table::
   :header-rows: 1

   * - write-queue placement
     - wire length
     - die over detailed-route capacity
     - setup slack after repair
   * - channel and a 10 um band below each pair
     - 1,416 mm
     - 22.1 %
     - +73.9 ps
   * - 14.6 um band only
     - 1,127 mm
     - 8.6 %
     - +70.1 ps
   * - no regions
     - 882 mm
     - 2.0 %
     - +75.7 ps

Each queue is read by the forwarding lookup of every read and feeds the egress on the east side, so its cells are pulled across the whole width.
The placer also treats an inclusive region as a fence for every other cell, so the tributary table and the context engines were squeezed around the bands.
A partial blockage in the bank channels left them empty and caused 10 um legalization moves, so it was removed as well, and row halos of 3 um on the pin edges and 2 um elsewhere remain.

The queues are placed without regions.
The tributary table still lands in the middle and the write and read sides in the south-west and south-east.
This change of the plan is entered in the design review table.
