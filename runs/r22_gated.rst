r22 Release 2.0 layout
======================

Run r22 rebuilt release 2.0 after run r21 with the entries as registers of their own, and is the layout that the release figures come from (working folder, commits 75e8cee to df6b879).
Three faults turned up on the way and were fixed before the figures were recorded.

Pins
----

The LEF comparison with release 1.2's LEF, built from commit 92a7382, failed with 920 differences: the placer had chosen the pin tracks for the new netlist and moved 460 of the 646 signal pins along their edges.

.. code-block:: text

   FAIL 920 differences between build/views/eutin_es.lef (first) and .../eutin_es.lef (second), the first 20:
     PIN es_rst_n shape LAYER M5 RECT 87.552 0 87.576 0.084 only in the first
     PIN es_rst_n shape LAYER M5 RECT 88.992 0 89.016 0.084 only in the second

The floorplan now places every pin from a table of release 1.2's routed DEF (``flow/settings/pins.tcl``, written by ``scripts/pin_table.py``), and the comparison passes:

.. code-block:: text

   PASS build/views/eutin_es.lef and .../eutin_es.lef are equal: macro, size, pins, directions, uses, layers, shapes and obstructions

Clock tree
----------

With the rebuilt netlist one write-data flop stood 45 um from its leaf buffer, and its clock arrived at 355.4 ps, the only sink over the 350 ps limit (skew 73.8 ps).
The tree builder now holds a leaf cluster to 30 um.

Hold
----

The flow's own fast session read +1.9 ps of hold at a bank data pin, and the sign-off command had read hold 2.4 ps worse than that session on run r21's layout (+3.5 ps against +5.9 ps).
The ECO stage on the routed layout now repairs every hold slack under 8 ps.
It added 1,353 hold buffers and rerouted their nets with no routing violation left.

.. list-table::
   :header-rows: 1

   * - figure (flow's own reports)
     - before the fixes
     - r22
   * - setup, func_a at SS
     - +58.3 ps
     - +58.3 ps
   * - hold at FF
     - +1.9 ps
     - +10.1 ps
   * - insertion, both modes (own script)
     - 281.7 to 355.4 ps
     - 281.8 to 331.1 ps
   * - skew, modes apart (own script)
     - 73.8 ps, 1.0 ps
     - 49.4 ps, 0.2 ps
   * - signal pins moved from release 1.2
     - 460
     - 0

Sign-off
--------

A sign-off run of the checks whose figures are recorded (bench, rtl, size, placement, routing, slack, power, goals) passed on this layout and wrote them to ``runs/signoff.csv`` with ``--record``.
The whole run with the release bars followed on a clean checkout (run r23_release).

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 228 s
   PASS  slack        72 of 72 items passed, 626 s
   PASS  power        6 of 6 items passed, 1059 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: power_mw=92.106 setup_slack_ns=0.071761 hold_slack_ns=0.009118 logic_power_mw=16.448

Power at the workload fell from release 1.2's 104.08 mW to 92.11 mW, and logic power from 28.57 mW to 16.45 mW, under the 19.0 mW goal.
Sequential power is 5.51 mW (14.92 mW), clock power 3.52 mW (7.10 mW) and combinational power 7.42 mW (6.54 mW); the combinational power grew with the 308 gate enables and the 1,353 hold buffers.
By group, from sign-off's per-instance power (``make power-groups``, release 1.2's table from run r20_release beside it):

.. list-table::
   :header-rows: 1

   * - flop power
     - release 1.2
     - release 2.0
   * - write-queue entries (4,224 flops)
     - 4.94 mW
     - 1.34 mW
   * - tributary table entries (3,584 flops)
     - 4.49 mW
     - 0.06 mW
   * - bank write data (1,024 flops)
     - 1.39 mW
     - 0.70 mW
   * - alarm bits (512 flops)
     - 0.64 mW
     - 0.00 mW
   * - ingress and egress pipelines, free-running
     - 2.30 mW
     - 2.25 mW
   * - all flops
     - 14.92 mW
     - 5.51 mW
   * - register clock gates
     - 
     - 0.27 mW
   * - clock tree buffers
     - 7.09 mW
     - 3.24 mW

The write-queue entries save less than budgeted (3.60 against 4.49 mW, estimate), because an entry loads for every beat that finds its queue not empty, and the bank write data for every drain, as review finding G9 says.
The table entries and alarm bits save all that was budgeted.
