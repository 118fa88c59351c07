r16 Release 1.1 by ECO
======================

Release 1.1 stops deprovisioning from raising the underflow alarm and adds spare cells, as an ECO on the routed layout of release 1.0.
The layout of release 1.0 was rebuilt from committed files first, and its DEF equals the release build's (r15_release) byte for byte, so the ECO starts from the signed-off layout.
The whole sign-off run of ``signoff/eutin_es_eco.toml`` (level ``eutin_es-1v1``) gave **SIGNOFF PASS** on the ECO layout, with the frozen table and the new goals, and was recorded with ``--record``.

Test first
----------

The bench patch was written from the interface before the RTL patch was judged, and its deprovisioning case was run alone (``+test=deprovision``) on both RTLs by ``make eco-case-release`` and ``make eco-case``.

.. list-table::
   :header-rows: 1

   * - RTL
     - deprovisioning case
   * - release 1.0
     - fails: ``ERROR irq rose during the deprovisioning, with no alarm to raise it (edge 2250, 2250.000 ns)``, then ``ERROR STATUS of tributary 13 is 00004000, expected 00000000`` at each deprovisioning, ``BENCH FAIL after 8 errors``
   * - release 1.1
     - ``BENCH PASS``

With the patched bench on the release 1.0 RTL the runs ``underflow_deprov``, ``provision`` and ``reset_both`` also fail, because their expectations now follow the new rule.
On the release 1.1 RTL all twelve runs pass, and coverage and mutants hold their bars:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed        lines 99.36 %, branches 99.19 %
   PASS  mutants      2 of 2 items passed        93.3 % of 30, 100 % of 20 in control
           note: survivor 16 (all): es_sram_1p.sv:10: u_sched.bank_we[1] stuck at 1 ...
           note: survivor 29 (all): es_trib_table.sv:145: 'c_trib == w_read_trib' stuck at 0 ...

The two survivors are those of release 1.0, argued in r04_forwarding and r13_neighbour_switch.
The draw held no mutant in the new term, so seven were made by hand in copies of the RTL (``read_enable`` stuck at 1 and at 0, inverted, ``underflow`` inverted, ``&&`` as ``||``, the term stuck at 1, the alarm event stuck at 0) and run through the twelve runs in the simulator outside the sign-off command; each was caught by 5 to 12 runs, and the deprovisioning case alone catches four of them.
These hand-made mutants are not part of any make target.

ECO
---

The equivalence step between the synthesized netlists of both releases found one differing point, the data input of ``u_alarm.set_underflow``.
Its fan-in cone in the new netlist, read through buffers, is 11 cells.
The layout stage added them to the routed database of release 1.0 with every other cell locked, took the reset from the nearest net of its buffer tree (``net2534``), and removed no cell, because the old data net ``_13140_`` also feeds counter 3 and the R3 give-back.
It rerouted the 51 nets that it changed and the 11 new ones, and detailed routing left 0 violations in 2 s.
The same stage added 576 spare cells and 36 tie cells (picture below).

.. list-table::
   :header-rows: 1

   * - frozen figure (sign-off)
     - value
   * - cells added
     - 623 (11 patch, 576 spare, 36 tie)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets rerouted
     - 106 (62 changed by the stage, the rest moved by the router beside them)
   * - placement, clock tree, pins, outline
     - 0 changes each; the clock tree's 36 added sinks are the spare flops, listed under ``except``

``make eco-diff`` compared the routed netlists of both releases:

.. code-block:: text

   PASS the ECO netlist differs from the release's at exactly 1 changed registers; 36 spare flops have no partner

The equivalence step behind it found one differing point, the data input of ``u_alarm.set_underflow$_SDFF_PP0_``, and the 36 spare flops without a partner (the step's own lines are quoted in the tools notes, section Equivalence).

Timing
------

The ECO stage times setup at SS and hold at FF, each corner in a session of its own with the layout's own extraction (``make eco-timing``).
Its hold figure at FF, +7.8 ps, is within 0.3 ps of sign-off's.
The flow's final report, on which the 20 ps gap was seen, times hold with the slow libraries only and reads +30.4 ps; the repair stage before it, with both corners loaded in one session, read +7.8 ps at FF on this layout, the same as the ECO stage.
Its setup figure is 14 ps below sign-off's, from the flow's extraction rules, so it errs on the safe side.

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - ECO stage, release 1.0
     - ECO stage, release 1.1
     - sign-off, release 1.0 (r14)
     - sign-off, release 1.1 (r16)
   * - setup, func_a, SS
     - +24.4
     - +24.4
     - +38.2
     - +38.2
   * - setup, func_b, SS
     - +296.4
     - +296.4
     - +315.8
     - +316.2
   * - setup, shift, SS
     - +756.9
     - +756.9
     - +757.5
     - +757.5
   * - hold, every mode, FF
     - +7.8
     - +7.8
     - +7.5
     - +7.5
   * - setup into ``u_alarm.set_underflow``, func_a, SS
     - +557.9
     - +687.1
     -
     -
   * - hold into ``u_alarm.set_underflow``, FF
     - +56.8
     - +42.7
     -
     -

The change uses none of the +38.2 ps setup margin or the +7.5 ps hold margin, and the goals of the ECO's configuration hold both.

Other figures of the ECO layout
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
   * - static drop
     - 1.63 % VDD, 1.85 % VSS (12.9 mV), as release 1.0
   * - power at the workload
     - 104.08 mW
   * - placed cells, utilization
     - 58,712, 58.7 %
   * - DRC in judged rules, router violations
     - 0, 0
   * - clk_es insertion (``make eco-layout-checks``)
     - 222.3 to 240.3 ps, modes 1.3 to 1.4 ps apart, skew 16.7 ps
   * - scan shift, four-state reset on the routed netlist
     - 8 chains of 1,399 or 1,400 flops; no output unknown after reset
   * - spare cells (``make spare-check``)
     - 612 cells, 1.04 % of the placed cells, every input on its cluster's tie net, no output connected

Each own check has its failing case: ``eco-diff-bad`` (a difference at ``u_alarm.alarm_any``) and ``spare-check-bad`` (a spare buffer's output on a net) fail as they must.

.. image:: r16_eco_spares.png

Spare clusters in blue and patch cells in red, from the DEF of the ECO layout (``make eco-picture``).

Not done
--------

- The spare cells were not used for a metal-only change, so whether a fix can be routed to them in metal alone was not tried.
- The do-not-touch mark of the spares lives in the database only; the netlist and DEF handed on do not carry it.
- The hand-off views of release 1.1 (``make eco-handoff``) were written but not compared with flat timing, as r12_handoff_views did for release 1.0.
