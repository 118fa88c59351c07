Eutin-ES specification
======================

Eutin-ES is the shared tributary elastic store of one 200G high-order group of the OTN multiplexer, and the chip carries eight of them.
The demapper writes 256-bit beats tagged with a tributary number, at most one a cycle, and cannot be stalled.
The mapper sends paced read requests by tributary and receives each beat six cycles later.
Up to 256 low-order ODUs (ODU0 to ODU2e and ODUflex, at mixed multiplexing levels) share one pool of 512 pages of 64 bytes, and the pages of each tributary form a linked list.
The store sustains one 256-bit write and one 256-bit read in every cycle, for any mix of tributaries.

The block is one level, ``eutin_es``, laid out flat in ASAP7 and closed at SS, 0.63 V and 100 C in both functional modes and in scan shift, on one layout.
From release 3.0 that layout is built and judged at two speed grades of ``clk_sys``, the 1.0 GHz of the requirements and 1.1 GHz for a derivative chip, and everything else is the same at both (section Speed grades).
It was planned for about 50,000 placed cells and twelve SRAM macros.
At ``WQ_DEPTH`` = 4, the smallest accepted write-queue depth, it places 60,588 cells besides the macros in release 3.0 (taps and fill aside, run r26_two_grades; 57,745 in release 2.0), among them 612 spare and tie cells and 2,218 hold buffers of the final repair, because every ASAP7 flop has only an inverted output, which adds about 13,000 inverters, and the write queues and the tributary table are larger than planned (run record of the first synthesis).
Everything seen at the ports and registers is specified in the Eutin-ES interface, which this document cites by section.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - value
   * - tributaries
     - 256, ``trib[7:0]``
   * - beat
     - 256 bits
   * - page
     - 2 beats, 64 bytes
   * - bank pair
     - two ``fakeram_256x128``, bits 127:0 in bank A and 255:128 in bank B, 128 pages
   * - pool
     - 4 pairs x 128 pages = 512 pages, 32 KiB
   * - page number
     - ``{pair[1:0], slot[6:0]}``
   * - bank row
     - ``{slot[6:0], beat}``
   * - write queue
     - ``WQ_DEPTH`` = 4 entries of ``{row[7:0], data[255:0]}`` per pair, chosen within 4 to 7 after the first synthesis
   * - read latency
     - 6 cycles in both functional modes
   * - occupancy
     - 11 bits a tributary, at most 2 x 511 = 1,022 beats
   * - quota
     - 9 bits a tributary, 0 to 511 pages

Memories
--------

Each macro sits behind a wrapper, ``es_sram_1p`` for the banks and ``es_sram_2p`` for the two-port macros.
The two-port macros run both ports on ``clk_es`` and are written through the bit mask, so no field is written by a read-modify-write.
A read and a write of one address at one edge return the old word, and every bypass below exists because of that.
The project keeps its own simulation model of each macro type, because the kit's two-port model has the wrong ports and its single-port model ORs the data of a write into the word.

.. list-table::
   :header-rows: 1
   :widths: 20 17 33 15 15

   * - instance
     - macro
     - contents
     - written by
     - read by
   * - ``u_bank_a[0..3]``, ``u_bank_b[0..3]``
     - ``fakeram_256x128``
     - beat data
     - write-queue drain
     - read grant
   * - ``u_wctx``
     - ``fakeregfile_128x64``
     - write contexts, two tributaries a word
     - ``u_wce`` at a page allocation, commands
     - ``u_wce`` for every beat
   * - ``u_rctx``
     - ``fakeregfile_128x64``
     - read contexts, two tributaries a word
     - ``u_rce`` for every request
     - ``u_rce`` for every request
   * - ``u_link``
     - ``fakeregfile_128x64``
     - 512 page links and 256 start links, six 10-bit lanes a word
     - ``u_wce`` at a page allocation
     - ``u_rce``, one read a request
   * - ``u_free``
     - ``fakeregfile_128x64``
     - four free-page FIFOs of 128 entries, one 16-bit lane a pair
     - ``u_alloc``, for a freed page that finds its pair's prefetch full
     - ``u_alloc`` for the prefetch refill

The word layouts of the two-port macros are below.
In ``u_wctx`` and ``u_rctx``, ``trib[0]`` picks the 32-bit half of the word, and the tributary with ``trib[0]`` = 0 uses the low half.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - macro
     - address
     - lane contents
   * - ``u_wctx``
     - ``trib[7:1]``
     - lane ``trib[0]`` of 32 bits, with the tail page in bits 8:0 and the quota in bits 24:16. A page allocation writes only the tail bits and a quota command only the quota bits, each through the bit mask.
   * - ``u_rctx``
     - ``trib[7:1]``
     - lane ``trib[0]`` of 32 bits, with the head page in bits 8:0 and the state in bits 10:9: 0 at the start link, 1 beat 0 of the head page next, 2 beat 1 next, 3 head page fully read. There is no prefetched next page.
   * - ``u_link``
     - ``page[8:2]`` or ``trib[7:1]``
     - lane ``page[1:0]`` (0 to 3) at address ``page[8:2]`` holds the link of ``page``, and lane ``4 + trib[0]`` at address ``trib[7:1]`` holds the start link of ``trib``. Each 10-bit lane has the next page in bits 8:0, and bit 9 is unused.
   * - ``u_free``
     - FIFO position
     - lane ``pair`` of 16 bits, with the free slot in bits 6:0

Only ``u_wctx`` and ``u_rctx`` are cleared after reset.
``u_link`` needs no clearing, because a link is read only after it was written.
``u_free`` needs none either, because each pair fills its prefetch from a fresh-page counter (slots 0 to 127) before it reads its FIFO, and reads only entries that were written.

Tributary table
~~~~~~~~~~~~~~~

The beat counts change on both sides in every cycle, so they live in flops rather than in a macro.
``u_trib`` holds 256 entries of ``{enable, tail_beat, open, occupancy[10:0]}``, 3,584 flops, with one read port for W1, one for R1 and a third for the ``STATUS`` and ``CLEAR`` commands, so that these complete under full load (about 3,600 cells).
Occupancy counts the beats accepted and not yet returned, and it decides both underflow and the quota.
``open`` says that the tributary holds a tail page, and ``tail_beat`` is the beat of the last accepted write, so a write context changes only at a page allocation.
``enable`` is here, and not in ``u_wctx``, because both sides read it and a change must take effect at once.

The write side updates an entry at the end of W2 and the read side at the end of R3.
Both updates of one cycle, and a command's change of ``enable``, are applied together to the table and forwarded into every registered entry of the same tributary: the entry registered in W1 for W2, and the entry registered in R1 and carried through R2 to R3.
Each registered entry therefore gets the same side's updates as well as the other side's, and equals the table at every edge.
R3 decides from the entry registered in R1 with every update of the R1 and R2 cycles forwarded.

Units
-----

One module per file, in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - instance
     - module
     - function
   * - ``u_clk``
     - ``es_clock_mux``
     - glitch-free mux of ``clk_sys`` and ``clk_otl``, test mux to ``scan_clk``, select synchronizers
   * - ``u_rst``
     - ``es_reset_sync``
     - reset synchronizers for ``clk_es`` and the APB clock
   * - ``u_ingress``
     - ``es_ingress``
     - west-edge input registers and the data pipeline to the write queues
   * - ``u_wce``
     - ``es_write_context``
     - write context read with bypass, masked writes of tail page and quota, quota and enable check, link write, accept or drop, command sequencer (it owns the ``u_wctx`` write port)
   * - ``u_alloc``
     - ``es_page_alloc``
     - free-page FIFO pointers, fresh-page counters, prefetch of up to three free pages per pair with FIFO refill and direct return of freed pages, pair choice
   * - ``u_trib``
     - ``es_trib_table``
     - tributary table, with read ports for W1, R1 and commands
   * - ``u_alarm``
     - ``es_alarm_table``
     - sticky overflow and underflow bit per tributary, the four drop and underflow counters, summary level
   * - ``u_wq[0..3]``
     - ``es_write_queue``
     - write queue of one pair, with read forwarding (instances ``g_pair[0..3].u_wq``)
   * - ``u_sched``
     - ``es_bank_sched``
     - read grant, drains and direct writes of the other pairs, every bank pin driven from a register, forwarding lookup
   * - ``u_rce``
     - ``es_read_context``
     - read context read and write-back with bypass, one link read a request, underflow, page free and give-back
   * - ``u_egress``
     - ``es_egress``
     - bank access and data stages, pair select, forwarding select, east-edge output registers
   * - ``u_regs``
     - ``es_apb_regs``
     - APB registers, passing ``CLK_SEL`` to the mux, command start, interrupt
   * - ``u_cdc``
     - ``es_cmd_cdc``
     - toggle request and acknowledge between the APB clock and ``clk_es``, status synchronizers

Clock gates (``es_clock_gate``), synchronizers (``es_sync``) and the final clock select cells (``es_clock_sel``, one AO222 for ``clk_es`` and one for the APB clock) are wrappers around kit cells.
Shared sizes live in the package ``es_pkg``.

Write path
----------

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - cycle
     - stage
     - work
   * - n
     - port
     - ``wr_valid``, ``wr_trib`` and ``wr_data`` captured at the west edge
   * - n+1
     - W1
     - ``u_wctx`` read of the tributary's word, tributary table entry read and registered
   * - n+2
     - W2
     - tail page and quota from the macro or the bypass, accept or drop, pair choice, free-page hand-off, write-queue push or direct write to the bank pin registers, link write, tributary table update, context write if a page was allocated
   * - n+3
     - bank
     - a direct write is written into both banks of its pair; a queued beat leaves its queue at the first bank-pin edge at which its pair is not read and it is at the head, and is written one edge later

W2 decides every beat in one cycle by the first rule that applies, as listed in the Eutin-ES interface, section Write port.
A beat is dropped when its tributary is not enabled, when its occupancy would exceed twice the quota, when it starts a page and no pair has a prefetched free page, or when its target queue is full after this cycle's drain.
A dropped beat changes no context and takes no page.
Disabled, overflow and queue-full drops are counted apart.
A beat's data is loaded into its target pair's queue slot, or into the bank pin registers, before the quota check settles, and only the accept commits it.

A beat that starts a page takes the head of the prefetch of the pair whose write queue is shortest after this cycle's drain.
Ties go round-robin from the pair chosen last, which is pair 0 after reset, so the first tie goes to pair 1, and a pair whose prefetch is empty is skipped.
The second beat of a page goes to the pair of its page, with no choice.
The first page of a list is linked from the tributary's start link and every later page from the tail page.

The write context is read in W1 for every beat.
It is written at the end of W2 only when a page is allocated, and then only the tail page, or when a quota command writes only the quota.
A beat of the same tributary one cycle behind takes the written field from a holding register in place of the macro data.
Because an enabled tributary that allocates a page cannot allocate again before its next accepted beat fills that page, a run of consecutive allocations is at most 256 cycles long.
A quota command therefore always finds a free ``u_wctx`` write cycle within 260 cycles.

Read path
---------

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - cycle
     - stage
     - work
   * - n
     - port
     - ``rq_valid`` and ``rq_trib`` captured at the east edge
   * - n+1
     - R1
     - ``u_rctx`` read, tributary table entry read and registered
   * - n+2
     - R2
     - head page and state from the macro or the bypass, one ``u_link`` read (the start link when the context is at its start link, the head page's link otherwise)
   * - n+3
     - R3
     - link data or the held link write, availability from occupancy, target row, read grant registered, context write-back, tributary table update, page free or give-back
   * - n+4
     - R4
     - ``u_sched`` registers every bank pin of the target pair for the read, while the other pairs drain or take a direct write
   * - n+5
     - R5
     - bank read in the target pair, forwarding lookup in that pair's write queue, data selects registered
   * - n+6
     - R6
     - bank or forwarded data, pair select, east-edge output register; ``rd_valid``, ``rd_trib`` and ``rd_data``, or ``rd_underflow``, are driven from this edge for one cycle

The plan left one of the six cycles spare, and R4 uses it: every bank pin is driven from a register in ``u_sched`` (about 1,064 flops), which removed a failing path from the write-queue head into the bank data pins.

In R5 the egress registers the data selects of R6, the forwarded beat on a hit in the queue and otherwise the bank of the read pair, in eight copies of one select each, and each copy drives 32 bits of ``rd_data``.
In release 2.0 one hit flag and the registered pair number drove all 256 data multiplexers, and that fan-out was its worst setup path (+71.8 ps at 1.0 GHz, 250 ps of it ahead of the first multiplexer), which would have failed at 1.1 GHz.
The selects carry the same decision one stage earlier, so ``rd_data`` is unchanged in every cycle.

The read context is written back in R3, two cycles after its read.
A request therefore takes its context, in place of the macro data, from an older request for the same tributary that is one or two cycles ahead of it.
Each request makes exactly one ``u_link`` read in R2, of the start link when its context is at the start link and of its head page's link otherwise, so the single read port of ``u_link`` is never contended.
There is no prefetched next page: R3 uses the link it read when the request moves to the next page.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - state in R3, tributary not empty
     - what the request does
   * - at start link
     - returns beat 0 of the linked page, which becomes the head page; next state beat 1
   * - beat 0 next
     - returns beat 0 of the head page; next state beat 1
   * - beat 1 next
     - returns beat 1 of the head page. With occupancy 2 or more it frees the head page and moves to the linked page, state beat 0; otherwise the state becomes page fully read
   * - page fully read
     - returns beat 0 of the linked page and frees the old head page; next state beat 1

W2's link write is held in a register for one cycle, and R3 takes it in place of the ``u_link`` data when R2 read the same link.
Without it, a request that meets a tributary's first beat, or trails its writer by one beat at a page crossing, would follow a stale link.
For the same reason an entry of ``u_free`` is counted readable only from the cycle after its write.

A request that finds its tributary empty returns ``rd_underflow``, counts in the underflow counter, and gives the head page back under the rule in Pages and the pool.
It sets the underflow alarm only when the ``enable`` bit that R3 reads for it is 1, which is the bit that the give-back rule reads, so a deprovisioning raises no alarm.
The alarm event ``set_underflow`` of ``u_alarm`` is therefore the R3 underflow ANDed with that bit, while counter 3 counts every underflow response.
A request for a beat still in a write queue gets it from the queue, the youngest entry for the row if there are two.

Write queues and bank scheduler
-------------------------------

The read grant is registered at the end of R3, a cycle before the bank pins, so in each cycle ``u_sched`` registers the bank pins of every pair for the coming bank edge.
The pair named by the registered read grant is read, every other pair drains the head of its queue into both of its banks, and a beat from W2 for an empty queue whose pair is not read goes straight to the bank pin registers.
A drained beat leaves its queue one edge before it is written, and a queue holds only what a run of reads has held back.
A pair is therefore either read or written at a bank edge, never both, and the single-port banks need no arbitration beyond this.
First beats go to the shortest queue, so a queue fills mainly with second beats, which have no choice of pair.
While at most one beat a cycle goes to a pair, a run of ``WQ_DEPTH`` consecutive reads of that pair is absorbed, and a longer run can drop a beat as described in the Eutin-ES interface, section Write port.

Pages and the pool
------------------

A page is freed exactly once, when the reader leaves it for the next page.
That happens at the read of its second beat when R3 finds an occupancy of 2 or more, because the next page is then linked.
Otherwise the page stays as the read head with its state at page fully read, and the next request reads its link, returns the first beat of the next page and frees the old page.
An enabled tributary therefore keeps its tail page even when every beat has been read, and it can hold up to its quota plus one pages.

Each pair keeps up to three free pages in its prefetch in ``u_alloc``.
After reset they come from the pair's fresh-page counter, slots 0 to 127.
After that ``u_alloc`` makes one ``u_free`` read a cycle, for the next pair in round-robin order that has room and a non-empty FIFO.
A freed page goes straight into its pair's prefetch when that has room, and otherwise into the pair's FIFO.

The following rules decide the cases where page ownership is contested.

#. A request frees at most one page. When a request reads the only beat of a disabled tributary's new page, it frees the previous page and leaves ``open`` set, and the next request, which finds the tributary empty, gives the tail page back and reports underflow.
#. A give-back returns the read head page, which is the tail page of the write context, and happens only on a request that finds a disabled tributary empty. It is never made in a cycle in which W2 accepts a beat for the tributary, and beats dropped because ``enable`` is clear never block it. The entries of W2 and R3 take a command's change of ``enable`` at the same edge, so a beat accepted with ``enable`` set and a give-back with ``enable`` clear never fall in one cycle, also while an ``ENABLE`` or ``DISABLE`` is in flight. After the give-back ``open`` is clear and the read context is at the start link.
#. A page freed by a request sampled at edge k can start a page for a beat sampled at edge k + 3 or later. R3 registers the free at edge k + 3 and ``u_alloc`` places the page in its pair's prefetch at edge k + 4, in time for the W2 of that beat. When the pair already holds three prefetched pages, the page goes through the FIFO and comes back later, but the pair then has pages to give.
#. The pool never runs dry while the sum of (quota + 1) over the enabled tributaries is at most 508. One request is sampled a cycle, so at most four freed pages are on their way back at any time, and 512 - 4 = 508.

Note that the pages of a disabled tributary that has not yet been drained, and of a tributary whose quota was lowered below its occupancy, are still held, so they count in that sum until they are read out.
To deprovision a tributary, software sends ``DISABLE`` and the mapper reads it until it reports underflow, which raises no alarm.

Commands
--------

Provisioning, alarm reads, alarm clears and counter reads are commands written over APB, and their encoding, results and timing are in the Eutin-ES interface, sections Registers and Meeting requests.
``u_regs`` holds the command word stable and toggles a request, ``u_cdc`` carries it into ``clk_es`` as a one-cycle ``cmd_valid``, and the data path answers with ``cmd_done`` and a 32-bit result that returns over the acknowledge toggle.
The command sequencer sits in ``es_write_context``, because it owns the ``u_wctx`` write port.
``ENABLE`` and ``QUOTA`` write the quota into ``u_wctx`` in the first cycle in which neither the initialization sweep nor a page allocation writes it.
``ENABLE`` writes the quota first and sets ``enable`` in the tributary table one edge later, and ``DISABLE`` clears ``enable`` at once.
From the 260-cycle bound above, a quota command completes within 300 ``clk_es`` cycles plus the handshake.
``STATUS`` and ``CLEAR`` read the tributary table through its third read port, and ``CLEAR`` returns the status from before the clear.

Alarm set events are registered one cycle before they reach the sticky bits, and a set wins over a ``CLEAR`` of the same bit in the same cycle.
Counter events are registered in the same way, and ``CLEAR_COUNTERS`` wins over an increment in the same cycle.
The OR of all alarm bits is synchronized into the APB clock as ``ALARM``.
``u_regs`` registers ``irq`` on the APB clock as ``IRQ_EN`` and (``ALARM`` or ``ABORTED``), so a command cut off by the data path reset raises it as an alarm does.
The cut also enters ``irq`` directly, so ``irq`` rises at the edge that sets ``ABORTED`` and not one later.

Speed grades
------------

One layout is judged at two speed grades of ``clk_sys``, which clocks ``clk_es`` in ``func_a``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - grade
     - ``clk_sys`` period
     - locked limits
     - logic power goal
   * - 1.0 GHz, the requirements'
     - 1.000 ns
     - ``eutin_es.limits.toml``
     - 19.0 mW
   * - 1.1 GHz, release 3.0
     - 0.909 ns
     - ``eutin_es_1100.limits.toml``
     - 20.9 mW, the same energy a cycle

``clk_otl`` (``func_b``), ``pclk`` and ``scan_clk`` are the same at both grades, and so are the uncertainties, the hold corner, the insertion, skew and drop limits, the layer rules, the SLVT share, scan and reset.
The 1.1 GHz limits count the macros at 3.3 mW a bank and 1.65 mW a two-port macro, the 1.0 GHz figures scaled with the clock.
The constraints take the ``clk_sys`` period from ``CLK_SYS_PS`` (ps), and stop when it is not set, so every session names its grade.
The two sign-off configurations differ only in that period, in the power workload's ``+period_ns`` and in the power goal.
The flow builds and repairs the layout at 0.909 ns, the harder grade, and both configurations read the same synthesis, layout and GDS.
Port budgets keep their shares of the period (section Port budgets), the APB and scan budgets their 4.0 ns.

Loops that set the clock
------------------------

The write side cannot stall, so the following paths must close in one cycle.
The SRAM figures rest on the kit's typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - loop
     - path
   * - bank scheduler
     - registered read grant and four queue counts to the drain and direct-write decisions, the queue pointers and the bank pin registers
   * - page hand-off
     - pair choice from four queue counts and four prefetch heads, pop, push, count update. From release 3.0 the pops come from a one-hot form of the choice, and every prefetch slot's next value is formed with and without a pop, so that the pop selects last; in release 2.0 this loop was the second-worst setup path (+76.1 ps at 1.0 GHz)
   * - write context
     - ``u_wctx`` clock-to-output of 218 ps plus the 10 % derate for a typical-only view (240 ps, estimate), bypass mux, decision, write data
   * - read context
     - ``u_rctx`` clock-to-output, two-deep bypass and link address in R2, then ``u_link`` clock-to-output, target row and grant in R3

Long paths found at the trial placement are cut in the RTL while that is cheap.
A path from a write-queue head into the bank data pins failed, and it was cut by driving every bank pin from a register, as described in Read path.
The macro clock pins may be clocked up to 30 ps ahead of the register tree, inside the skew limit, as a setup aid for the macro read paths.
That lead does not meet the macros' 50 ps hold at FF (estimate), so one hold buffer is budgeted on every macro input, about 1,700 cells for 138 inputs a bank and 144 a two-port macro.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 18 22

   * - clock
     - source
     - period
     - modes
   * - ``clk_sys``
     - port, core PLL
     - 1.000 ns, or 0.909 ns at the 1.1 GHz grade
     - all
   * - ``clk_otl``
     - port, OTU4 transmit PLL (OTU4 rate / 160), asynchronous to ``clk_sys``
     - 1.431 ns
     - all
   * - ``clk_es``
     - mux output, master ``clk_sys``, ``clk_otl`` or ``scan_clk``
     - 1.000 (0.909), 1.431, 10.0 ns
     - ``func_a``, ``func_b``, ``shift``
   * - ``pclk``
     - port, APB
     - 10.0 ns
     - all
   * - ``scan_clk``
     - port
     - 10.0 ns
     - all

``clk_es`` clocks every data path flop and every macro.
The APB clock is ``pclk`` in functional use and ``scan_clk`` when ``test_mode`` is 1.
In ``func_a`` (``CLK_SEL`` 0) and ``func_b`` (``CLK_SEL`` 1) ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
In ``shift`` ``test_mode`` is held at 1, and ``scan_en`` is a signal with its 4.0 ns input budget against ``clk_es``, so that its buffer tree to the 11,197 scan-enable pins and both the capture (D) and shift (SI) paths of every scan flop are timed at 10 ns.
``test_mode`` is timed in no mode, because its only loads are the selects of the two AO222 clock muxes and it changes only while every clock is stopped.
Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode.
Setup is met at SS and hold at SS and FF, with 5 % OCV on cells and nets and 10 % on the macros, which have only typical views.

Every crossing goes through a synchronizer or through the command handshake, whose word is held stable from the request toggle until the acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - crossing
     - signals
   * - APB clock to ``clk_es``
     - request toggle, command word
   * - ``clk_es`` to APB clock
     - acknowledge toggle, command result, ``dp_ready``, ``alarm_any``
   * - reset pins
     - ``es_rst_n`` and ``presetn`` into each clock that they reset
   * - APB clock to ``clk_sys`` and ``clk_otl``
     - ``CLK_SEL``, the power-on register
   * - ``clk_sys`` and ``clk_otl``
     - each side's enable into the other side
   * - mux to APB clock
     - ``CLK_ACTIVE`` and the switching state for ``STATUS``

Each crossing keeps a maximum delay of one ``clk_sys`` period (1.0 ns, or 0.909 ns at the 1.1 GHz grade), without clock latency and with no hold check, and each has its reason written in the constraints.

Clock mux
~~~~~~~~~

Every block on this clock has its own mux on the same select, and the top balances the clocks at the mux inputs, so the insertion delay below the mux is capped and must match between modes.
``CTRL.CLK_SEL`` reaches the mux only once the mux, seen from the APB clock through the synchronized enables, has settled on the old select, with one enable on and matching it, or with neither on.
A select written while the enables hand over waits in ``CTRL`` until they have settled.
The select is synchronized into each input clock by two flops on its rising edge.
Each side's enable is a flop on its own clock, and it rises only after that side has seen the other side's enable low through its own synchronizer, so the enables never overlap and neither input is cut short.
Each enable gates its clock through an ICG, which takes a new enable only while the clock is low, so ``clk_es`` carries only whole high phases and shows no phase shorter than the high phase of ``clk_sys``, 500 ps at 1.0 GHz and 454.5 ps at 1.1 GHz.
A simulation with a 1 ps step gives ``clk_sys`` at 1.1 GHz high and low phases of 454 and 455 ps, so at that grade the phases of ``clk_es`` are judged against the steady ``clk_sys`` phases of the same simulation.
With cell delays a phase of ``clk_es`` differs from its input's by the difference of the rise and fall delays along the path, so glitch-freeness is judged by comparing every phase in a switch window with the steady-state phase of the same clock, not with a fixed figure.
While the enables hand over, ``clk_es`` stays low for a few periods of the new clock.
The two ICG outputs and ``scan_clk`` meet in one AO222, so ``test_mode`` selects ``scan_clk`` with no further cell level.
The select registers and the ``clk_otl`` half of the mux are reset only by the power-on register (Resets), and either reset alone leaves ``clk_es`` running in its mode.
The power-on clears both select registers and the ``clk_otl`` enable at once, asynchronously.
A ``clk_otl`` high phase in progress still ends whole, because its ICG holds the old enable until ``clk_otl`` falls.
The ``clk_sys`` half has no reset, and it turns on as in a switch, once its synchronizers show the select and the ``clk_otl`` enable low.
That takes three ``clk_sys`` edges, 1.8 ns or more, against at most 0.72 ns for the ``clk_otl`` high phase to end, so the move cuts no phase and ``clk_es`` runs on ``clk_sys`` from the fourth or fifth ``clk_sys`` edge after the power-on register is set, for the rest of the power-on and after.
From an unknown state the ``clk_sys`` half settles on those known inputs within the same three edges.

Clock switch
~~~~~~~~~~~~

The muxes of the neighbouring blocks synchronize the select on their own, so their last edges on the old clock can differ by a cycle.
No transfer is therefore defined during a switch, and software switches every block on the select with the procedure in the Eutin-ES interface, section Clock switch.

#. Stop ``wr_valid`` and ``rq_valid`` and wait seven cycles for the last responses.
#. Write ``CTRL.CLK_SEL``.
#. Poll ``STATUS.SWITCH_DONE`` in every block on the select until each reads 1.
#. Start traffic again.

Stored beats, contexts, alarms and counters are kept through a switch.

Clock gates
~~~~~~~~~~~

From release 2.0 the registers that hold data between loads are clock gated, because in release 1.2 every one of the 11,237 registers was clocked in every cycle.
9,595 of them loaded through an enable, which synthesis built as a recirculating mux, and sign-off's per-instance power at the workload put 11.7 mW of flop power in the four units below.
A gated group is exactly the set of flops that load on one enable, and its enable is every condition under which they change, the synchronous reset included where they have one, because a synchronous reset passes only an open gate.
Flops that load on any other condition stay outside the group.
The alarm bits are the one exception to that grain: eight tributaries share a gate, its enable is the OR of their sixteen bits' conditions, and each bit keeps its own set and clear inside the group.
Each gate is one ``es_clock_gate`` (the kit's ``ICGx2``, SLVT) instantiated in the RTL, and synthesis infers none.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 38 20

   * - group
     - gates
     - flops
     - enable
     - loads at full load
   * - write-queue entry ``i`` of pair ``p`` (``rows[i]``, ``beats[i]``)
     - 16
     - 264 each, 4,224
     - ``load && room && tail == i``: the W2 beat for pair ``p`` goes to the queue and entry ``i`` is its tail
     - at most 1 of 16 a cycle, for a beat that finds its pair's queue not empty or its pair read
   * - bank write data of pair ``p`` (``u_sched.bank_wdata[p]``)
     - 4
     - 256 each, 1,024
     - ``drain[p] || beat_load[p] && direct_ok[p]``
     - 1 of 4 a cycle on average, because each beat passes once; up to 3 of 4 while queues drain
   * - tributary table entry ``t`` (``u_trib.entries[t]``)
     - 256
     - 14 each, 3,584
     - ``rst``, or W2, R3, or the sequencer's ``ENABLE`` or ``DISABLE`` strobe names ``t``
     - at most 3 of 256 a cycle
   * - alarm bits of tributaries ``8g`` to ``8g+7`` (``overflow``, ``underflow_alarm``)
     - 32
     - 16 each, 512
     - ``rst``, or an overflow set, an underflow set or the sequencer's ``CLEAR`` strobe for a tributary of the group
     - at most 3 of 32 a cycle
   * - total
     - 308
     - 9,344
     -
     -

The registered copies of table entries (``w_entry``, ``r_hold_entry``, ``r_entry``), the queue pointers, counts and valid bits, the bank address and enables, the ingress and egress pipelines, the context engines and the allocator load in every cycle at full load, or are too small to repay a gate, and stay free-running.
The ingress and egress pipelines move one beat each way in every cycle of the workload, so a gate there would stay open and only add its own power.
The write-queue entries and the bank write data have no reset, because their valid bits, counts and bank enables are outside the groups and are reset.

Every term of every enable is launched in ``clk_es``.
The command terms are the strobes of the ``u_wce`` command sequencer that also drive the flops' data, decoded with the ``clk_es`` copy of the command's tributary (``u_cdc.cmd_trib``), never the APB register, so no crossing ends at a gate and a command's change reaches its entry in the cycle in which it is made.

Each gate's test enable is ``scan_en``.
In ``shift`` (``scan_en`` = 1) every gate is open, so every gated flop shifts on every ``scan_clk`` edge and the chains do not depend on the groups.
With ``test_mode`` = 1 and ``scan_en`` = 0 (capture), and in the functional modes, each gate follows its functional enable.
In ``shift`` the path from the ``scan_en`` port to every gate's test-enable pin is timed with its 4.0 ns input budget, like the scan flops' own scan-enable pins.

Each gate's clock pin is a clock-gating check point of the ``clk_es`` tree, not one of its sinks, and the gate drives a subtree of its own.
The sinks of the tree are the register and macro clock pins, those behind the gates included.
It is placed at the centre of its flops after global placement.
The subtrees behind the gates are built first, and the tree from the AO222 after them, so that the tree builder counts the time behind each gate and hangs the gate that much earlier; built together, the gated flops came 170 ps after the free-running ones (run r21).
On the routed layout of run r22_gated every sink, gated flops included, lies 281.8 to 331.1 ps after its clock pin, with 49.4 ps of skew and the modes 0.2 ps apart.
The insertion limits of Clock tree hold at every flop behind a gate, and the insertion script walks through the gates to those flops.
A gate's clock pin is therefore earlier than its flops by the delay of the gate and its subtree, at most about 120 ps for a write-queue entry of 264 flops and about 30 ps for a table entry of 14.
The enable is required at the flops' edge less that lead, less the gate's setup time and less the 30 ps setup uncertainty.
The deepest enables are those of the write queues and the bank write data, which come from the W2 decision after the ``u_wctx`` read (240 ps, estimate) and the bypass, about 550 ps into the cycle.
With the 120 ps lead, the uncertainty, the 5 % derate on the logic and on the launching clock path (about 30 ps) and the route of about 200 um from ``u_wce`` to the gates of pair 3, about 130 to 170 ps remain at 1.0 GHz less the gate's setup time, and 39 to 79 ps at 1.1 GHz (estimates before placement).
The gating checks of sign-off judge every gate at both grades.
The table and alarm enables come from registered tributary numbers through an 8-bit or 5-bit decode.

The gates sit downstream of the clock mux, so a clock switch reaches every gate the same way and a closed gate simply passes nothing.
The gate's latch takes its enable only while its clock is low, so an open gate passes whole ``clk_es`` phases, and a gate that opens or closes during a switch cuts no phase short.
Either reset alone leaves ``clk_es`` running, and ``es_reset`` opens every gate of a group with a reset, so the tables are cleared at the reset edge of Resets whatever their gates held before.
``presetn`` alone resets the APB registers and both halves of the command handshake, none of which is gated, and it reaches no gate enable.

Resets
------

``u_rst`` derives four synchronized resets and the power-on reset from the two reset pins.
Each pin has a synchronizer of its own in each clock that it resets, which is cleared asynchronously by the pin and released on its clock.
Plain registers resample the assertion, two in ``clk_es`` and one in the APB clock, so every load takes a reset right after one edge of its clock, the same edge for all, and is reset synchronously, so every data path flop can be a scan flop.
No gate of the two pins reaches a clear or any logic.
Only the synchronizer flops, the flops of the ``clk_otl`` half of the clock mux and the two select registers (``CTRL.CLK_SEL`` and the select passed to the mux) have an asynchronous reset, and the mux and the select registers are cleared only by the power-on register.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - reset
     - clock
     - resets
   * - ``es_reset``
     - ``clk_es``
     - the data path, from ``es_rst_n``
   * - ``es_hs_reset``
     - ``clk_es``
     - the ``clk_es`` half of the command handshake, from either pin
   * - ``p_reset``
     - APB clock
     - the APB registers except ``CLK_SEL``, from ``presetn``
   * - ``p_hs_reset``
     - APB clock
     - the APB half of the command handshake, from either pin
   * - ``por_n``
     - APB clock
     - the ``clk_otl`` half of the clock mux and both select registers, from one register

The output of the ``es_reset`` synchronizer (two flops) passes two more plain ``clk_es`` flops before it reaches the data path, so on release ``es_reset`` falls at edge 4.
Its assertion is therefore timed like any other path, and every data path register enters reset on the same edge, at most four cycles after the pin falls.
The pipelines, write queues and tables are all cleared at that edge and need no extra length.
On the APB side one flop follows each synchronizer, because two would move the release of ``presetn`` past the first access that the interface allows.
The flop samples a synchronizer that can clear between edges, and it has a whole ``pclk`` period (10 ns) to settle before any register takes its output.
The APB registers therefore enter reset at the second ``pclk`` edge after the pin falls, and the access phase that ends there is ignored.

The power-on register samples both pins through plain synchronizers of two flops each, with no clear, so the pins are seen low together only for as long as they are.
Let edge 1 be the first ``pclk`` edge that samples both low.
The register is set at edge 4 when both are still sampled low at edge 2, whether or not a pin has risen since, and it clears the synchronizers of the ``clk_otl`` mux half, which clear the ``clk_otl`` enable, and both select registers, so the ``clk_sys`` half turns on (Clock mux).
Let edge R be the first edge, from edge 3 on, that samples either pin high: the register holds the mux, on ``clk_sys``, until edge R + 2, the edge at which the power-on is no longer seen, and its release changes no clock, because both select registers are 0.
The first access that the interface allows after a power-on starts at the second edge that samples ``presetn`` high, which is edge R + 1 or later, so it ends after every edge at which the register holds ``CLK_SEL``.
Two edges 10 ns apart cannot both find the pins low together unless they overlap by nearly a ``pclk`` period, so two single resets that touch for a few ns reach neither the mux nor ``CLK_SEL``.
From 25 ns of overlap on, two consecutive edges always find both pins low, and the power-on is certain.

Both halves of the handshake are reset whenever either pin is asserted, and ``BUSY`` stays 1 while the data path is in reset or in its initialization sweep, so a command is never lost or repeated.

Each reset, alone, does the following.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - pin
     - minimum
     - what it does
   * - ``es_rst_n`` alone
     - 50 ns
     - Clears the data path and both halves of the command handshake, so every stored beat, page, context, alarm and counter is lost. A command in flight is cut off and ``STATUS.ABORTED`` is set, which raises ``irq`` while ``IRQ_EN`` is 1 (Commands). ``clk_es`` keeps running in its mode.
   * - ``presetn`` alone
     - 50 ns
     - Clears the APB registers except ``CLK_SEL`` and both halves of the handshake. Stored beats, alarms and counters are kept and traffic continues. ``clk_es`` keeps running in its mode.
   * - both (power-on)
     - 50 ns
     - Clears everything, including ``CLK_SEL`` and the mux, with ``clk_sys`` and ``pclk`` running, from any state. ``clk_es`` runs on ``clk_sys`` from the power-on register on, while both are asserted and after.

The minimum length is counted as if each pin were only sampled by the slowest clock that it must reach, with no credit taken for the asynchronous assertion.
The slowest is the APB side.
The pin may fall just after a ``pclk`` edge (up to 10 ns), then passes two synchronizer edges (20 ns), the resampling flop (10 ns) and the edge at which the registers take the reset (10 ns), which is 50 ns.
The ``clk_es`` side needs at most five cycles for the same steps, 5 x 1.431 = 7.2 ns in mode B.
Each half then stays in reset until two edges of its own clock after the pin rises, three for the APB registers, so the two halves are in reset together for at least one edge of each clock.
A power-on needs the pins low together at two consecutive ``pclk`` edges, which 50 ns always gives.
It takes effect at most 40 ns after the later pin falls (edge 4), and ``clk_es`` runs on ``clk_sys`` at most five ``clk_sys`` cycles later, by 45 ns.
Where ``clk_es`` had no edge before, as with ``clk_otl`` stopped in mode B or from an unknown state, the data path then takes the reset of ``es_rst_n`` at the third ``clk_es`` edge, within 48 ns, so ``rd_valid`` and ``rd_underflow`` are 0 before the pins of a 50 ns power-on rise.
Where ``es_rst_n`` is still low at the move, the data path is released on ``clk_sys``.
Where it has risen before, in a power-on whose pins were low together for less than about 45 ns, the data path may leave reset on ``clk_otl``, and the move then changes its clock as a switch does, with whole phases.

The first transfer after each reset is as follows, and the Eutin-ES interface, section Resets, is binding for it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - first accepted transfer
   * - ``es_rst_n``
     - Let edge 1 be the first ``clk_es`` edge at which the pin is sampled high. The data path leaves reset at edge 4 and clears ``u_wctx`` and ``u_rctx`` in 128 cycles, so beats and requests are accepted from edge 4 + 128 + 1 = 133. Those sampled earlier are ignored. ``rd_valid`` and ``rd_underflow`` are 0 from the edge that enters reset until the first response. A ``CMD`` write is accepted once ``STATUS.READY`` has been synchronized into ``pclk``.
   * - ``presetn``
     - The first APB access may start at the second ``pclk`` edge at which the pin is sampled high. The data ports are not interrupted, and the ``clk_es`` half of the handshake is out of reset by then.
   * - both
     - As for ``es_rst_n`` on the data ports, with edges of ``clk_es`` on ``clk_sys`` from the move on, and as for ``presetn`` on APB.

Scan
----

In ``shift`` mode, ``scan_clk`` clocks both ``clk_es`` and the APB clock, so every scanned flop shifts on one clock.
Eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are stitched by placement after global placement and balanced within one flop.
The frozen netlist has 11,197 scan flops, so a chain holds 1,399 or 1,400 flops, and one load takes 1,400 x 10 ns = 14.0 us.
Each chain ends on a register with a synchronous reset, so ``scan_out`` is known after reset in functional mode.
The clock-mux flops are not scanned, no chain ends on the first stage of a synchronizer, and ``scan_en`` has its own buffer tree.
A shift simulation passes patterns through every chain of the final netlist.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle sized for 54 % utilization, counting the standard cells of the netlist that enters floorplan plus the macros over the core.

.. math::

   W = \sqrt{1.5 \, (A_{cells} + A_{macros}) / 0.54}, \qquad H = W / 1.5

The macro area from the kit LEFs is 8 x 16.72 x 84.00 = 11,235.8 um2 for the banks and 4 x 8.36 x 33.60 = 1,123.6 um2 for the two-port macros, 12,359.4 um2 in all.
With the planned 7,500 um2 of cells the core needs 19,859 / 0.54 = 36,777 um2, so W = 234.9 um and H = 156.6 um.
Snapped to the placement grid this is 4,350 sites of 0.054 um by 580 rows of 0.27 um, 36,785 um2 at 54.0 %.
These are the planned figures.
The die adds 3.24 um on the west and east and 2.16 um on the north and south.

The RTL was frozen with ``WQ_DEPTH`` = 4, once the placed design met 1.0 GHz and the bench, coverage and mutant checks passed.
The netlist of the freeze has 7,272.6 um2 of standard cells, so the formula gives 577 rows of 4,328 sites, and the outline is fixed at that size from then on.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - core
     - 233.712 x 155.790 um, 577 rows of 4,328 sites
   * - die
     - 240.192 x 160.110 um
   * - utilization at the floorplan
     - 53.92 %

An RTL change after the freeze needs a reason from a report, a review or a failing test.

The clock gates of release 2.0 are such a change, made for its power, and the outline stays the frozen one so that the top level can take release 2.0 in place of release 1.2.
The gates take the recirculating muxes of about 9,300 flops away, so the 2.0 netlist has 6,596.2 um2 of standard cells at the floorplan, 676.4 um2 less than the freeze, and fills 52.06 % of the core.
The floorplan check therefore holds the core to the frozen grid of 577 rows of 4,328 sites and judges the 54 % on the freeze's 7,272.6 um2 (53.92 %), and prints the 2.0 figure beside it.
The pins stand where release 1.2 placed them, from a table of its routed layout, because the placer would choose other tracks for the new netlist.

Macros
~~~~~~

The eight banks stand upright along the north edge of the core, in pair order 0 to 3 from west to east, with the outer banks on the core edges and 1.08 um between pairs.
The kit places all bank pins on one long side, with clock, enables and address at one end.
Bank A (west in its pair) is rotated by 180 degrees and bank B is mirrored about the x axis, so both have their pins on the channel between them and their clock, enable and address pins at the south end, next to the logic.
The channels share the rest of the width, (234.9 - 3 x 1.08 - 8 x 16.72) / 4 = 24.5 um each.
They hold the hold buffers of the bank inputs and the 534 pin routes of each pair, so cells may fill them only to 60 %.
Note that the flip puts the read data pins in the north half of the channel, up to 84 um from the logic, and R6 has the whole cycle for that distance.
Each pair's write queue and bank input muxes sit directly south of its channel.

The write side fills the south-west of the core, with the ingress registers on the west edge, ``u_wce``, ``u_alloc``, ``u_wctx`` and ``u_free``.
The read side fills the south-east, with the request and output registers on the east edge, ``u_rce``, ``u_egress``, ``u_rctx`` and ``u_link``.
The two-port macros stand on the south edge of the core with their control pins to the north, at 0.14 (``u_wctx``), 0.33 (``u_free``), 0.67 (``u_link``) and 0.86 (``u_rctx``) of the core width.
The write side's two are mirrored to face east and the read side's face west, toward the engines that use them.
The tributary table and the bank scheduler sit in the middle, under pairs 1 and 2, and the clock mux, reset synchronizers and APB block sit at the middle of the south edge.
Every macro keeps a 2.0 um halo.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - pins
     - ports
   * - west
     - 265
     - ``wr_valid``, ``wr_trib[7:0]``, ``wr_data[255:0]``
   * - east
     - 275
     - ``rq_valid``, ``rq_trib[7:0]``, ``rd_valid``, ``rd_underflow``, ``rd_trib[7:0]``, ``rd_data[255:0]``
   * - south
     - 106
     - ``clk_sys``, ``clk_otl``, ``pclk``, ``scan_clk``, ``es_rst_n``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

West and east pins are spread on M4 over the part of their edges below the banks and their halo, about 70 um, which is one pin every 0.26 um.
South pins are on M5 within 72 um of the middle of the edge, with ``clk_sys`` and ``clk_otl`` on adjacent tracks at the middle and equal routes to the mux.
Signals use M1 to M7, and power uses M8 and M9 only.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, and the port registers are kept within 30 ps of that mean.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF.
The outside share is 45 % of the ``clk_es`` period for the write bus, 40 % for read requests and 55 % for read data, and 4.0 ns against the APB clock for the south edge, at both speed grades.
The inside figure is the period less the outside share and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - ports
     - ``func_a`` outside
     - ``func_a`` inside
     - ``func_a`` at 1.1 GHz, outside
     - ``func_a`` at 1.1 GHz, inside
     - ``func_b`` outside
     - ``func_b`` inside
     - ``shift`` outside
   * - ``wr_*`` in
     - 450 ps
     - 520 ps
     - 409 ps
     - 470 ps
     - 644 ps
     - 757 ps
     - 4,500 ps
   * - ``rq_*`` in
     - 400 ps
     - 570 ps
     - 364 ps
     - 515 ps
     - 572 ps
     - 829 ps
     - 4,000 ps
   * - ``rd_*`` out
     - 550 ps
     - 420 ps
     - 500 ps
     - 379 ps
     - 787 ps
     - 614 ps
     - 5,500 ps
   * - south in and out
     - 4,000 ps
     - 5,970 ps
     - 4,000 ps
     - 5,970 ps
     - 4,000 ps
     - 5,970 ps
     - 4,000 ps

In ``shift`` the inside figures are 5,470, 5,970, 4,470 and 5,970 ps in the same order.

The outside minimum is 0 ps, so each input path must itself cover the hold time of its register, the 10 ps hold uncertainty and the register's lead on the mean arrival.

Clock tree
~~~~~~~~~~

``clk_es`` reaches every flop and macro clock pin through one tree rooted at the AO222, with a trunk from the south edge to the centre of the sinks.
The limits at SS are an insertion delay of at most 350 ps at every sink in both functional modes, counted from the ``clk_sys`` or ``clk_otl`` pin, the two modes within 25 ps of each other at each sink, and a skew of at most 80 ps over all sinks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - budget
     - note
   * - port driver, route, ICG and AO222
     - 90 ps
     - one branch per mode
   * - tree
     - 240 ps
     - common to both modes
   * - derate
     - 20 ps
     - 5 % of 330 ps is 16.5 ps
   * - insertion delay
     - 350 ps
     - limit

Everything below the AO222 is shared between the modes, so the mode difference at each sink is the difference of the two 90 ps branches.
The branches use the same cells and equal routes from adjacent pins, which holds them within 25 ps.
The 80 ps skew is split as at most 50 ps of spread over the register sinks, with the macro clock pins up to 30 ps earlier.
The mux and tree cells are SLVT and routed on M5 to M7 with double spacing.
SLVT cells are at most 25 % of all cells, and LVT is used otherwise.
A trial tree is built on the first placement, before RTL freeze, to prove the budget.

The trial tree on the first placement gave the figures below, at SS with the derates and with ideal or global-route wires.
They are estimates before routing, and the insertion script on the routed and extracted database replaces them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - trial tree on the first placement
     - result (estimate, before routing)
     - limit
   * - insertion delay, ``func_a``
     - 251.5 to 266.1 ps
     - 350 ps
   * - insertion delay, ``func_b``
     - 250.6 to 265.3 ps
     - 350 ps
   * - skew
     - 14.7 ps
     - 80 ps
   * - difference between the modes
     - 0.8 ps
     - 25 ps
   * - setup slack after the tree, ``func_a`` at SS
     - +64.6 ps
     - 0 ps

Spare cells
~~~~~~~~~~~

The layout carries 36 spare clusters for fixes made in metal alone.
Each cluster holds 16 spare cells and a ``TIELOx1``, 612 cells in all.
Every spare input, the flop's clock pin included, is tied low by its cluster's tie cell, and every output is left open.
The kit has no 2:1 mux cell, so ``AO22x1`` with a spare inverter on the select serves as one.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - cell (LVT)
     - per cluster
     - for
   * - ``INVx2``
     - 3
     - inversion, the mux select
   * - ``BUFx2``
     - 2
     - buffering, a delay on a hold path
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input gating
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or functions
   * - ``AO22x1``
     - 2
     - a 2:1 mux with an inverter
   * - ``DFFHQNx1``
     - 1
     - a register

The core is divided into 10 um bins.
A bin can take a cluster when it lies at least 4 um inside the core, 2 um clear of every macro, and at least 25 % covered by logic cells.
The eight densest bins get clusters first, at least 25 um apart, and the other 28 go one by one to the bin farthest from every cluster placed so far.

The clusters are created after global placement, so that the bins are judged on the placed logic, and detailed placement legalizes them together with the logic.
Every spare cell, tie cell and tie net is marked do-not-touch in the database as it is created, except the spare flops, which are marked only from the clock tree stage on, because the tree builder stops at a marked flop.
The spare flops' clock pins are the only unclocked register pins that the constraint check of placement accepts.
The final stage lists every spare and tie cell with its cluster, cell and place in ``eutin_es_spares.txt``, and each hand-off constraint file keeps every listed cell with ``set_dont_touch``, because a top-level optimization would otherwise remove cells that drive nothing.
The cluster centres move with the layout, so the listing, not this document, gives them.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The limit is a static drop of 2 % of 0.63 V, 12.6 mV, on each rail, at the workload's power of about 52 mW (estimate).
Of that, 30 mW is in the macros at 3.0 mW a bank and 1.5 mW a two-port macro, the figures given for 1.0 GHz, and 22 mW is in logic and clock.
The budget is at most 8.2 mV (1.3 % of 0.63 V) in the M8 and M9 mesh and at most 3.15 mV (0.5 %) in the via stacks and rails, which leaves 1.26 mV (0.2 %) spare.
Sign-off judges the drop at the 0.70 V of the typical corner and gives it as a share of that supply, so its limit of 1.8 % is the same 12.6 mV, and every drop below is given in mV.
Eutin-ES is one flat level, so the whole 2 % is its own, counted from the bump footprints.
Were a part of it hardened as a separate level, the drops of the two levels would add and the 2 % would be shared between them.

Bumps
^^^^^

The block is fed from flip-chip bumps that land on its own M9 straps, so the drop is counted from the bump footprints and the package must place the bumps as below.
The 2 % figure holds only with this pattern or a denser one.

.. list-table::
   :header-rows: 1

   * - rail
     - first bump centre
     - pitch in x
     - pitch in y
     - count
     - footprint
   * - VDD
     - (20.1, 17.55) um
     - 50 um
     - 50 um
     - 5 x 3
     - 16 um square
   * - VSS
     - (20.1, 42.55) um
     - 50 um
     - 50 um
     - 5 x 3
     - 16 um square

The pitch follows from the drop.
Between the bumps the current runs in the M9 and M8 mesh, and at a given power density the mesh drop grows with the square of the bump pitch.
The workload draws 104.5 mW (the power figure of sign-off, which includes the macros' added power), or 166 mA a rail, 11.1 mA a bump, 2.7 W/mm2 over the die.
At the 50 um pitch, sign-off measured a VSS drop of 12.95 mV in release 1.2 (1.85 % of 0.70 V), so the largest pitch that kept 12.6 mV was 50 x (12.6 / 12.95)^0.5 = 49.3 um, and the 50 um in use missed it; an earlier form of this rule compared 1.85 % of 0.70 V with 2 % of 0.63 V and gave 52.0 um.
Release 2.0's 12.245 mV gave 50.7 um, and the same grid at 1.1 GHz, about 13.4 mV (estimate), 48.5 um.
The bumps are fixed, so release 3.0 lowers the drop inside the block instead (section Grid of release 3.0 below): its worst drop of 10.80 mV at 1.1 GHz gives 50 x (12.6 / 10.80)^0.5 = 54.0 um, and 9.83 mV at 1.0 GHz gives 56.6 um, so the 50 um pitch holds at both grades.
The two rails alternate by row, 25 um apart in y, so that every point of the core is at most 25 um from a bump row of either net.

The pattern is centred on the die.
Five columns span 4 x 50 = 200 um, which leaves (240.192 - 200) / 2 = 20.1 um on the west and east.
Six alternating rows span 5 x 25 = 125 um, which leaves (160.110 - 125) / 2 = 17.55 um on the south and north, so the first VDD row stands at y = 17.55 um and the first VSS row 25 um above it.

A 16 um footprint covers three M9 straps of its own net, which stand every 5.4 um.
Sign-off takes each footprint as nine source points, on those three straps at the bump's y and 6 um above and below it, because a single point a bump would put the current into one strap and overstate the drop next to it.

The grid as built is below.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
   * - M1, M2
     - cell rails, 0.018 um, M2 following M1
   * - M8 (horizontal)
     - 0.18 um strap on every rail of its own net, across the macros too, always at full width, broken 0.08 um clear of any shape of the other net, widened over a pad of its own net, and left out in pieces under 0.4 um
   * - M9 (vertical)
     - 1.6 um straps, each net every 5.4 um, VDD and VSS 2.7 um apart
   * - stacks to the rails
     - from M2 to M9 under every M9 strap, one cut a level on M3 to M8, at most two columns
   * - stacks to the macros
     - from M4 to M9 wherever an M9 strap crosses a macro pin, at most four columns at 0.2 um cut pitch, so that the M7 pad stays under the 0.64 um maximum width of M7, and from release 3.0 one V5 cut under each V6 cut, where the grid builder gives a single V5 cut

The M9 pitch is bounded by the rail drop.
Logic and clock give 22 mW over 7,500 um2 of cells (the planned figures), and at a local placement density of 70 % that is 2.05 uW/um2, or 3.26 uA/um2.
A VDD rail carries the cells of 0.54 um of height, so it draws i = 1.76 uA per um.
The doubled rail has R' = 27.9 ohm/um (70.4 ohm/um on M1 and 46.2 ohm/um on M2 in parallel).
A stack from M2 to M9 with two cuts a level is R_s = 80.7 / 2 = 40.4 ohm.
A rail fed by stacks at pitch P drops at most

.. math::

   V = i P \left( R_s + R' P / 8 \right) \le 3.15 \; \mathrm{mV}

which gives P <= 17.6 um.
The macros set a tighter bound, because every two-port macro must be crossed by a whole strap of each net wherever it stands, so P <= 8.36 - 1.6 = 6.76 um, and the grid uses 5.4 um (20 rows).

The first whole sign-off run measured 104 mW at the workload, twice the planned 52 mW, because the sign-off command adds the specification's 3.0 mW a bank and 1.5 mW a two-port macro to each macro's own Liberty power (2.7 mW a bank and 5.4 mW a two-port macro at this workload), so the macros count 75.5 mW.
With the first grid (0.8 um M9 straps, M8 straps that stopped short of the macros) the drop reached 6.4 % on VDD and 9.3 % on VSS at the two-port macros, whose current came down one or two M9 straps from one end.
The M8 straps across the macros and the wider M9 straps brought it to 1.51 % and 1.71 % (the power grid run record), and breaking the M8 straps cleanly around the other net's stacks, which cleared the M8 length and spacing markers, left 1.63 % and 1.85 % (the run record of the clean M8 straps and SIGNOFF PASS).
The split between mesh and stacks was not measured against the 8.2 mV and 3.15 mV shares.

Grid of release 3.0
^^^^^^^^^^^^^^^^^^^

Release 2.0's drop map (sign-off's ``ir/VSS.voltage.csv`` and ``ir/VDD.voltage.csv``) put the worst points of both rails at the two-port macros, 12.245 mV at ``u_rctx`` on VSS and 11.34 mV at ``u_wctx`` on VDD, 3 to 8 mV above the cells beside them.
Each macro pin on M4 reaches the M9 strap over it through a stack whose V4, V6, V7 and V8 levels are rows of four cuts at 0.2 um, but the grid builder joins M5 to M6 by a single cut, so that cut carried most of the stack's resistance (11.8 ohm of about 20).
The pdn stage puts one V5 cut under each V6 cut (6,157 stacks), which keeps every pad inside the rows that were there and changes no M9 shape, pin or bump.

.. list-table::
   :header-rows: 1

   * - worst drop
     - VDD
     - VSS
   * - release 2.0, 1.0 GHz
     - 11.34 mV
     - 12.245 mV
   * - release 2.0's layout with the V5 rows, 1.0 GHz
     - 9.04 mV
     - 9.83 mV
   * - release 3.0, 1.0 GHz
     - 9.06 mV
     - 9.83 mV
   * - release 3.0, 1.1 GHz
     - 9.94 mV
     - 10.80 mV
   * - release 3.3, 1.0 GHz
     - 9.03 mV
     - 9.85 mV
   * - release 3.3, 1.1 GHz
     - 9.91 mV
     - 10.80 mV

The release 3.0 figures are sign-off's, on the layout of run r26_two_grades, at each grade's own power (92.6 mW and 101.5 mW); the VSS margin at 1.1 GHz was 1.80 mV.
The release 3.3 figures are sign-off's, on the working layout recorded for run r32_release, at 92.3 mW and 101.1 mW; the worst VSS drop lies at the pins of ``u_rctx`` at (204.2, 18.7) um, and the margin at 1.1 GHz is 1.80 mV.


Power
-----

The workload of the testbench (``test=workload,seed=1``) gives the activity, and sign-off computes the power of the final netlist with extracted parasitics at the typical corner, in ``func_a`` at each grade's period (the workload runs with ``+period_ns=0.909`` for the 1.1 GHz grade).
Sign-off adds the specification's 3.0 mW a bank and 1.5 mW a two-port macro to each macro's own Liberty power, so the macros count about 75.5 mW, and logic power is the rest, ``power_mw - macro_power_mw``.
Release 1.2 drew 104.08 mW, 28.57 mW of it in logic: 14.92 mW sequential, 7.10 mW clock tree and 6.54 mW combinational.
Standard-cell leakage at that corner is 0.09 mW, so threshold swaps save nothing worth a change.
The target of release 2.0 is at most 19.0 mW of logic power at the same workload, with ``WQ_DEPTH`` still 4.

The saving is budgeted from release 1.2's per-instance flop power and the loads of Clock gates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - flop power, release 1.2
     - flops gated
     - saving (estimate)
   * - write-queue entries
     - 4.79 mW
     - 4,224 of 4,224
     - 4.49 mW
   * - tributary table entries
     - 4.58 mW
     - 3,584 of 3,624
     - 4.49 mW
   * - bank write data
     - 1.48 mW
     - 1,024 of 1,064
     - 1.07 mW
   * - alarm bits
     - 0.82 mW
     - 512 of 631
     - 0.67 mW
   * - total
     - 11.67 mW
     - 9,344
     - 10.72 mW

The leaf buffers of the tree below the gates stop with them, which saves part of the 7.10 mW of clock power, and the 308 gates add their own clock pins and enable logic.
The recirculating muxes of the gated flops go, which takes about 9,300 cells out of the netlist.
With 10.7 mW of flop power and about 1.5 mW of leaf buffers saved and about 1 mW spent on the gates, logic power comes to about 18 mW (estimate), under the 19.0 mW target.
Sign-off measured 16.45 mW of logic power on the layout of run r22_gated (92.11 mW in all), with 5.51 mW sequential, 3.52 mW clock and 7.42 mW combinational.
The write-queue entries kept 1.34 mW of flop power, more than budgeted, because an entry loads for every beat that finds its queue not empty (design review, G9); the run record gives the figures by group.

Release 3.0's layout, built at 0.909 ns, draws 16.95 mW of logic power at 1.0 GHz (92.62 mW in all: 5.58 mW sequential, 3.66 mW clock, 7.71 mW combinational) and 18.46 mW at 1.1 GHz (101.47 mW: 6.08, 3.96 and 8.42 mW), against goals of 19.0 and 20.9 mW, the same energy a cycle (run r26_two_grades, which gives the groups beside release 2.0's).

Size and write-queue depth
--------------------------

``WQ_DEPTH`` moves the size most and changes no throughput.
It was set after the first synthesis, within 4 to 7, to the depth whose placed cell count is nearest 50,000 among the depths at which the mixed-rate workload shows no queue-full drop.
The first synthesis at the planned depth 6 gave 58,184 cells and 13,129 registers, against the plan's estimate of 40,000 cells, and one step of depth moves 4,000 to 9,000 cells rather than the 2,500 planned.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``WQ_DEPTH``
     - cells, synthesized
     - step
   * - 4
     - 42,141
     - 
   * - 5
     - 50,996
     - +8,855
   * - 6
     - 54,999
     - +4,003
   * - 7
     - 60,437
     - +5,438

Depth 4, the smallest accepted, is the one nearest 50,000 placed cells, and the ``workload`` run showed no queue-full drop at depth 4 over 15 seeds, so ``WQ_DEPTH`` is 4 (``es_pkg``).
The first placement at depth 4 had 59,379 cells, including 5,090 taps and the 12 macros.
Nothing is added to reach a size.

The cells of the first synthesis at depth 6 by unit are below.
Every ASAP7 flop has only an inverted output, so about 13,000 of the cells are inverters.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - unit
     - cells, synthesized at depth 6
   * - write queues with their banks, ``g_pair[0..3]``
     - 26,444
   * - tributary table ``u_trib``
     - 17,514
   * - alarm table
     - 5,276
   * - ingress and egress
     - 1,911
   * - context engines, allocator, scheduler: ``u_wce`` 96, ``u_rce`` 154, ``u_alloc`` 1,052, ``u_sched`` 2,145
     - 3,447
   * - APB registers, handshake, clock and reset
     - 455
   * - two-port macro wrappers
     - 97
   * - top-level inverters
     - 3,040
   * - total
     - 58,184

Verification
------------

This specification and a SystemVerilog reference model come before the RTL.
The reference model applies the rules of the Eutin-ES interface beat by beat and predicts every response, drop, alarm and counter.
The self-checking testbench is written from this specification by an author other than the RTL's, compares the design with the reference model on every cycle, and runs on the RTL and on the netlists.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it drives and checks
   * - ``workload``
     - One write and one read every cycle with mixed tributary rates, every beat checked. It prints ``FIGURE write_beats_per_cycle``, ``FIGURE read_beats_per_cycle``, ``FIGURE read_latency_cycles`` (the largest seen) and the queue-full drop count, which must be 0, and gives the activity for power.
   * - ``odu4``
     - one tributary at full rate, read one beat behind its writer across page crossings
   * - ``overflow``
     - quota overflow, the pool filled to a quota sum of 508 with no pool drop and then beyond it, a run of ``WQ_DEPTH`` reads of one pair absorbed and a longer one dropping with an alarm
   * - ``underflow_deprov``
     - Underflow, disable and drain under traffic on other tributaries, a disabled tributary read empty while beats for it arrive, and re-enable. Three tributaries are deprovisioned under traffic with ``IRQ_EN`` set, checking ``rd_underflow`` at the port, the page return, counter 3 and that neither an alarm bit nor ``irq`` rises. A tributary never enabled and an enabled one are read empty, and only the enabled one raises both.
   * - ``provision``
     - ``ENABLE``, ``QUOTA`` and ``DISABLE`` under one write every cycle, with the command latency checked against 300 cycles
   * - ``restart``
     - many tributaries restarted at their start links back to back at full rate, each first beat met by a request
   * - ``reset_es``
     - ``es_rst_n`` alone at its minimum length in mid-traffic, in modes A and B, with a command in flight, and a beat, a request and a command at the first accepted cycle. A command is cut off by ``es_rst_n`` with ``IRQ_EN`` clear and set, checking that ``irq`` rises only with ``IRQ_EN`` set, falls when the next command starts, and still follows an alarm (alone as ``+test=irq_abort``).
   * - ``reset_p``
     - ``presetn`` alone at its minimum length in the same way, with ``clk_es`` phases and ``CLK_ACTIVE`` checked in mode B
   * - ``reset_both``
     - both resets together and alone from a random start state, in each cycle of a command transfer between the clocks
   * - ``clock_switch``
     - a switch from ``clk_sys`` to ``clk_otl`` and back with tributaries provisioned and beats buffered
   * - ``neighbour_switch``
     - the demapper and mapper stand-ins clocked by two more instances of ``es_clock_mux`` on the same select, one switching a cycle before and one after the store's, four switches by the procedure of the Eutin-ES interface, every beat checked end to end
   * - ``test_mode``
     - ``test_mode`` = 1 and ``scan_en`` = 0, so that ``clk_es`` and the APB clock both come from ``scan_clk``, with APB set-up, commands, traffic, the pool filled, counters and ``irq``

The page protocol is model-checked in Murphi before the context engines are written, in two models at the smallest size at which requests collide.
``page_protocol`` checks the messages between writer, reader and allocator for ownership, data, order and deadlock, and ``pipeline`` checks W1 to W2 and R1 to R3 cycle by cycle with the tributary table, the bypasses and the held link write.
Both check that no page is at once in a free FIFO and in a list, or in a free FIFO twice.
``make model`` runs them outside CI.
Their sizes, the rules they needed and what they leave out are in Page protocol models, sections Decisions and Left out; the rules are those of Tributary table, Read path and Pages and the pool above.

.. list-table::
   :header-rows: 1
   :widths: 20 16 10 54

   * - model
     - states
     - time
     - result
   * - ``page_protocol``
     - 2,033,280
     - 42 s
     - no error, liveness proved
   * - ``pipeline``
     - 2,957,472
     - 152 s
     - no error, deadlock check only (no liveness)

Neither model has the write queues, the banks, the bank scheduler, alarms and counters, reset or the fresh-page counters, both hold one prefetched page a pair, and neither checks the pool rule or the return time of a freed page, which rest on the testbench.
Each rule was removed in a copy of a model to confirm that the model fails without it, and each counterexample became a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - testbench case
     - counterexample
     - runs
   * - O3 double free
     - a tributary holding one page with both beats written is read twice, and the page was freed while it was still the tail
     - ``underflow_deprov``, ``odu4``
   * - held link write
     - a beat and a request for an empty tributary sampled at one edge, with W2 writing the start link in the cycle in which R2 reads it
     - ``restart``, ``odu4``
   * - missing W-side forwarding
     - two beats of an empty tributary on consecutive edges, the second of which saw no page and allocated again
     - ``odu4``, ``restart``
   * - missing R-side forwarding
     - requests on consecutive edges for a tributary holding one unread beat, the second of which missed the first one's decrement
     - ``odu4``, ``underflow_deprov``
   * - give-back guard
     - a disabled tributary read empty and enabled again, with a give-back in the cycle in which W2 accepts its next beat
     - ``underflow_deprov``, ``provision``

The Eutin-ES requirements ask for two results.
The ``clock_switch`` run must show no high or low phase of ``clk_es`` shorter than 500 ps at 1.0 GHz, and none shorter than the steady ``clk_sys`` phases of the same simulation at 1.1 GHz (454 and 455 ps), and every buffered beat read back intact.
The project's own clock-switch bench runs at both grades (``make clock-switch`` and ``make clock-switch-1100``) on the RTL and on the routed netlist, and each run states its grade and period.
On the routed netlist with SDF delays at SS and FF (``make clock-switch-timed``, ``make clock-switch-timed-1100``), no phase in a switch window may be shorter than the steady-state phase of the same clock, at the mux output and at a leaf register.
The locked testbench runs at 1.0 GHz in sign-off, so every one of its runs is also made with ``clk_sys`` at 0.909 ns on the RTL and on the routed netlist (``make bench-1100``, ``make bench-1100-netlist``), and each run measures its own clock period.
The page allocator and the egress of release 3.0 are proved equal to those of release 2.0 (``make rtl-change-proof``): the allocator register by register, and the egress, whose select registers are new, at its outputs by induction from a reset.
The project's own insertion script reports, from the routed and extracted database at SS, the insertion delay of every ``clk_es`` sink in ``func_a`` and ``func_b``, the difference between them at each sink, and the skew.
A short four-state simulation (``make reset-x``) checks that no control output is unknown after a 50 ns power-on from an unknown state, on the RTL and on the routed netlist.
A short bench of the RTL (``make resets``) drives two single resets that touch for 0.5 to 5.5 ns in mode B in both orders, which must keep ``CTRL.CLK_SEL`` at 1 and ``clk_es`` on ``clk_otl``, a 50 ns power-on from mode B, which must return ``clk_es`` to ``clk_sys`` from the fourth ``pclk`` edge with no cut phase, a ``CMD`` write ending at each ``pclk`` edge around the fall of ``es_rst_n``, and 128 pairs of single resets in mode B, ``es_rst_n`` first for 50 ns with traffic on four tributaries and ``presetn`` falling 10 to 40 ns before it rises, after which ``CTRL``, ``STATUS`` and the clock must show whether the pins made a power-on and traffic on four tributaries must read back.
It also drives a 50 ns power-on in mode B with ``clk_otl`` stopped while ``rd_valid`` is 1, which must leave ``rd_valid`` and ``rd_underflow`` at 0 when the pins rise, and a 50 ns power-on in mode A followed by requests for a tributary that was never enabled at ``clk_es`` edges 133 to 172 after ``es_rst_n`` is sampled high, each of which must be answered with an underflow.
The pairs and both power-on cases run again at 1.1 GHz.
It fails on any APB output that changes away from a ``pclk`` edge or an APB input.
Throughout the bench, every ``clk_es`` phase and cycle seen by registers out of reset (``es_reset`` or ``es_hs_reset`` 0) must be as long as the steady phase and period of its clock, within 0.5 ps, the measure of the timed clock-switch check.
A short simulation of the RTL (``make gate-activity``) binds a probe to every ``es_clock_gate`` and fails unless it finds exactly the 308 register gates, every table and alarm gate passes an edge during reset, and no gate passes one while the block is idle.
With traffic and commands limited to tributaries 0 to 127, no gate of a table entry or alarm group of tributaries 128 to 255 may pass an edge, and one ``ENABLE`` and one ``DISABLE`` for a tributary with no traffic must pass exactly two edges at its entry.
A gate enable stuck at 1 changes only power, so the testbench cannot see it, and this check can.

Sign-off is the installed ``signoff`` command, configured for the level ``eutin_es`` in ``signoff/`` with the limits of this specification, once for each speed grade (section Speed grades).
It checks the testbench on RTL and netlists, coverage and mutants, equivalence checking, the crossings, timing in all three modes at the slow and fast corners with extracted parasitics, port budgets, placement, routing, the grid, static IR drop, DRC and LVS.
Figures that rest on the typical-only SRAM views are estimates, as marked.
