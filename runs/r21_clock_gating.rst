r21 First gated layout
======================

The first layout of release 2.0 carried the 308 register clock gates of the specification (section Clock gates), the folded rules of releases 1.1 and 1.2, and the spare clusters placed after global placement.
It was built in the working folder from commits d94c8c6 to cddf329 and taken through one whole sign-off run, which decided the clock tree's structure and one RTL change.

Synthesis and placement
-----------------------

Synthesis fell from 50,496 to 41,821 cells with the same 11,235 registers, because the write-queue entries and the bank write data lost their recirculating muxes (``g_pair`` 12,690 to 5,676 cells, ``u_sched`` 5,316 to 4,267).
The tributary table grew from 17,750 to 18,672 cells with the 256 gate enables, since its entries keep their hold path for the command-only case.
The synthesis estimate met 1 ns with 4 ps to spare.
Placement kept release 1.2's outline, pins and macros, moved each gate to the centre of its flops and added 576 spares and 36 tie cells, and reached +69.4 ps of setup slack by estimate.

Clock tree
----------

Built in one call with the two roots and the 308 gated nets, the tree balanced the free-running flops and then hung the gated subtrees below them.
The insertion script, which now walks through the gates, found all 11,140 sinks and failed.

.. code-block:: text

   func_a  insertion up to 438.0 ps, skew 173.7 ps (placement estimate)
   5,248 sinks over 350 ps: every write-queue entry flop and the bank write data

The tree builder counts the time behind a gate only when the subtree is there before the tree above it is built.
The gated nets were therefore built first, in a call of their own, and the roots in a second call.
A macro clock pin, which hangs on the input of the nearest leaf buffer, then took a leaf that fed write-queue gates near the top of the tree and came 150 ps early (skew 151.9 ps, registers 37.4 ps), so only leaves that drive registers qualify.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (func_a)
     - skew
     - modes apart
   * - one call, placement estimate
     - up to 438.0 ps
     - 173.7 ps
     - 
   * - gated nets first, placement estimate
     - 176.8 to 328.8 ps
     - 151.9 ps (registers 37.4 ps)
     - 0.1 ps
   * - and register leaves for the macros, routed and extracted
     - 274.8 to 310.8 ps
     - 36.1 ps
     - 1.4 ps

Sign-off
--------

A power run on the layout of the one-call tree gave 92.63 mW, 16.97 mW of it logic power (5.45 mW sequential, 3.43 mW clock, 8.09 mW combinational), under the 19.0 mW goal.
The whole run on the routed layout of the two-call tree passed 28 checks, among them bench, coverage, mutants, gatesim, equiv, crossings, slack in every mode and corner, electrical, DRC, LVS, grid, power, IR, goals and all 19 faults, and failed one.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       19 of 19 items passed, 645 s
   figures: power_mw=92.021 setup_slack_ns=0.094108 hold_slack_ns=0.003487 logic_power_mw=16.375
   SIGNOFF FAIL eutin_es (not signed off): 28 passed; failed: rtl

The ``rtl`` check could not run:

.. code-block:: text

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Written element by element, each under its own gated clock, the arrays of write-queue entries and table entries read as memories with 16 and 256 write clocks, which no memory mapping takes.
Each entry became a register of its own in its generate block, with the array as wires over the registers (commit 75e8cee), and the sign-off command's reader then found no memory.
The bench and coverage passed unchanged on that RTL, and the layout was rebuilt as run r22.
