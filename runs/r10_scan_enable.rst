r10 scan_en timed in shift, and a scan-enable tree
==================================================

Until r09 every mode held ``scan_en`` by case analysis (0 in ``func_a`` and ``func_b``, 1 in ``shift``), so its fan-out to the 11,197 scan-enable pins was timed in no mode.
``shift`` now drives it as a signal with its 4.0 ns budget against ``clk_es`` (``scan_clk``), so the tree and both the D and SI paths of every scan flop are timed at 10 ns; the functional modes still hold it at 0.
``test_mode`` is the only other pin that a constant keeps out of every mode; its loads are the selects of the two AO222 clock muxes, and each mode's constraints give the reason it stays constant.
``make scan-enable`` (``scripts/scan_enable.tcl``) times the tree on the extracted layout in ``shift`` at SS and reports the latest arrival at a scan-enable pin and the worst slew; it judges nothing and stops only when a scan flop's SE pin is off the tree.

Timed on the r09 layout, the new constraints showed the tree as timing-driven global placement had left it: a chain of 238 buffers, 18 deep, reaching the last pin 2,018 ps after the port, with a worst slew of 208 ps, and a ``shift`` hold miss of -44.4 ps that the flow had never repaired, because it had never seen the paths.
The flow then rebuilt with the new constraints repaired that hold miss, and the chain came to 1,434 ps.

Placement now removes the buffers that global placement put on ``scan_en`` (279) and builds a tree by location (``flow/place.tcl``, levels in ``flow/settings/place.tcl``): 280 ``BUFx6f`` leaves over groups of up to 40 nearby pins, 20 ``BUFx12f`` branches and one ``BUFx16f`` root.
A first try with 24 pins a leaf used 504 buffers for 511 ps, so the leaves were made larger.

The router's own options in the layout scripts (placement seed, port buffers under case analysis, a via rule of the rail stacks, extraction with router violations left, the routing check and two database lookups) moved into the hooks under ``tools/`` in the same run; the rebuilt layout was the same to the picosecond before the tree went in.

.. list-table::
   :header-rows: 1

   * - figure (``make scan-enable``, SS, extracted)
     - r09 layout, chain
     - r10 constraints, chain
     - r10, tree
   * - tree cells
     - 238
     - 239
     - 306
   * - last scan-enable pin after the port
     - 2,017.8 ps
     - 1,434.2 ps
     - 455.5 ps
   * - latest arrival (4.0 ns budget and clock latency included)
     - 6,256.4 ps
     - 5,672.8 ps
     - 4,683.8 ps
   * - worst slew in the tree
     - 207.5 ps
     - 136.7 ps
     - 165.5 ps
   * - setup and hold slack from ``scan_en``
     - +3,868.7 ps, not repaired
     - +4,453.6 ps, +50.4 ps
     - +5,437.3 ps, +107.6 ps

The whole sign-off run r14_signoff was made on the layout with the tree.
Against r09 its setup slack at SS fell from +107.8 to +38.2 ps in ``func_a``, on a path from ``u_ingress.stage_trib`` into the allocator's prefetch slots, whose capture register is clocked 31 ps before its launch register.
The tree changed no logic on that path; legalisation and repair after the tree placed it differently, and the slack stays positive, so nothing was changed for it.
``shift`` setup is +757.5 ps and hold +27.2 ps at SS, and the worst hold in every mode is +7.5 ps at FF, on a scan chain link.
