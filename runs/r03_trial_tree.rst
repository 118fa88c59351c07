r03 Trial clock tree on the first placement
===========================================

The insertion budget (350 ps at every sink in both modes, 25 ps between modes, 80 ps of skew) was in doubt in the plan's review, so a tree was built on the first placement before RTL freeze.
The tree is rooted at the AO222 that ends the clock mux and uses SLVT buffers with clock wires estimated on M5.
The macro clock pins are taken off before the tree is built and hung on the register tree after it.

``scripts/clock_insertion.tcl`` measured every one of the 10,899 ``clk_es`` sinks at SS with the derates, with wires estimated from placement.

::

   func_a  insertion  251.5 to  266.1 ps, skew  14.7 ps (registers  13.0 ps)
   func_a  macro clock pins   3.2 ps ahead of the mean register (251.5 to 261.3 ps)
   func_b  insertion  250.6 to  265.3 ps, skew  14.7 ps (registers  13.0 ps)
   modes   differ by -0.8 to -0.8 ps at a sink (func_b less func_a, mean -0.8 ps)

Setup slack in func_a at SS after the tree and a repair pass was +64.6 ps, and hold was met with 10 ps in every clock group.
The budget holds with about 85 ps to spare, so the mux and tree structure of the plan stays.
These figures are estimates before routing and extraction; the routed figures replace them.
