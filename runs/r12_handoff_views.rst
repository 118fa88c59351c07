r12 Timing models for every mode and corner
===========================================

The hand-off had one Liberty model a corner, written from the ``func_a`` constraints, so the top had no arcs on ``clk_otl`` or ``scan_clk``.
``make handoff`` now writes nine models (``func_a``, ``func_b`` and ``shift`` at the slow, typical and fast corners), each in a session of its own, from that mode's constraints with the ``set_driving_cell`` lines taken out, because a model would count the slow library's driver into every arc.
It also writes the scan chain order traced in the routed database, the three modes' constraints checked to read or name no file outside the hand-off folder, and the insertion table with the run and commit in its first line.

Each model was compared with the block's own flat timing of the routed netlist on its SPEF, in the same mode and corner (``make view-compare``, ``flow/view_compare.tcl``).
The model is read as a black box in a wrapper with the block's ports, propagated clocks, zero input slew and 10 fF loads.
For each group the worst port of flat timing is taken; setup counts from the capture edge at the clock port, and clock-to-output from the launch edge there.
``certain`` is flat timing without the 30 ps clock uncertainty, and ``bare`` without the derates too.

At SS, on the layout of r14_signoff, in ps (``build/views/view_compare.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - figure
     - port
     - flat
     - certain
     - bare
     - model
   * - ``func_a``
     - west setup
     - ``wr_data[129]``
     - 71.8
     - 41.8
     - 23.1
     - 41.8
   * - ``func_a``
     - east setup
     - ``rq_trib[2]``
     - 24.7
     - -5.3
     - -22.8
     - -5.3
   * - ``func_a``
     - APB setup
     - ``paddr[9]``
     - 443.4
     - 413.4
     - 378.1
     - 413.4
   * - ``func_a``
     - clock to output
     - ``rd_data[5]``
     - 518.0
     - 518.0
     - 493.3
     - 494.0
   * - ``func_b``
     - west setup
     - ``wr_data[129]``
     - 72.3
     - 42.3
     - 23.6
     - 42.3
   * - ``func_b``
     - east setup
     - ``rq_trib[2]``
     - 25.2
     - -4.8
     - -22.2
     - -4.8
   * - ``func_b``
     - APB setup
     - ``paddr[9]``
     - 443.4
     - 413.4
     - 378.1
     - 413.4
   * - ``func_b``
     - clock to output
     - ``rd_data[5]``
     - 516.8
     - 516.8
     - 492.2
     - 492.9
   * - ``shift``
     - west setup
     - ``wr_data[129]``
     - 70.2
     - 40.2
     - 21.4
     - 40.2
   * - ``shift``
     - east setup
     - ``rq_trib[2]``
     - 23.0
     - -7.0
     - -24.5
     - -7.0
   * - ``shift``
     - APB setup
     - ``paddr[9]``
     - 428.9
     - 398.9
     - 362.9
     - 398.9
   * - ``shift``
     - clock to output
     - ``rd_data[5]``
     - 522.2
     - 522.2
     - 497.3
     - 497.6

The setup arcs carry the block's derates but not its clock uncertainty, and equal the ``certain`` figure to 0.1 ps in every mode and corner.
The clock-to-output arcs carry no derate and lie within 0.7 ps of the ``bare`` figure, the rest being table interpolation.
On the r09 layout a wrapper that applied the 30 ps uncertainty and the 0.95 and 1.05 derates at the top gave 139.07 ps of setup against 139.07 ps flat, and 503.3 ps against 502.6 ps of clock-to-output, so a top that applies the same margins reads the block as flat timing does.
A model includes the internal clock tree (about 225 ps at SS), so a top with ideal clocks would read its arcs wrongly.

The models leave out exceptions that end inside the block (the router warns on ``-to`` and ``-through``): the ``scan_out`` bounds of the functional modes and the crossings; the reset pins keep their setup arcs only.
Pins without arcs are those expected: ``pready`` (tied high), ``paddr[1:0]`` and ``pwdata[31:12]`` (unread), ``test_mode``, ``scan_en`` and ``scan_clk`` in the functional modes, and ``pclk`` in ``shift``.

The scan chain file lists 8 chains of 1,399 or 1,400 flops (11,197 in all); on the r09 layout its trace matched the scan shift check's own trace flop for flop and in polarity.
The hand-off took about 2 minutes on two cores (about 7 s a model session).
Not done: the models were not read into a top-level design, and hold arcs were not compared.
