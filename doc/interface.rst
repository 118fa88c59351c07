Eutin-ES interface
==================

Eutin-ES stores the 256-bit beats of up to 256 tributaries for one 200G high-order group.
The demapper writes beats on the west edge, the mapper reads them back by tributary on the east edge, and software provisions tributaries and reads alarms over APB on the south edge.
This page gives everything that is seen at the ports and registers, with the outcome wherever two requests meet on one tributary, address or resource.
Cycle numbers count rising edges of ``clk_es``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk_sys``
     - in
     - 1
     - core PLL clock, 1.000 GHz, mode A source of ``clk_es``
   * - ``clk_otl``
     - in
     - 1
     - OTU4 transmit clock, 698.81 MHz (1.431 ns), mode B source of ``clk_es``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 100 MHz; replaces ``clk_es`` and ``pclk`` while ``test_mode`` is 1
   * - ``es_rst_n``
     - in
     - 1
     - data path reset, active low, asynchronous assertion
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for every internal clock; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs; 0 in the RTL, connected when the chains are stitched
   * - ``wr_valid``
     - in
     - 1
     - a beat is on ``wr_trib`` and ``wr_data`` in this cycle
   * - ``wr_trib``
     - in
     - 8
     - tributary of the beat
   * - ``wr_data``
     - in
     - 256
     - beat data
   * - ``rq_valid``
     - in
     - 1
     - a read request for ``rq_trib`` in this cycle
   * - ``rq_trib``
     - in
     - 8
     - tributary to read
   * - ``rd_valid``
     - out
     - 1
     - ``rd_data`` holds the oldest unread beat of ``rd_trib``
   * - ``rd_underflow``
     - out
     - 1
     - the request for ``rd_trib`` found the tributary empty
   * - ``rd_trib``
     - out
     - 8
     - tributary of the response; 0 when neither ``rd_valid`` nor ``rd_underflow`` is 1
   * - ``rd_data``
     - out
     - 256
     - beat data; 0 when ``rd_valid`` is 0
   * - ``paddr``
     - in
     - 12
     - APB address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB control
   * - ``pwdata``
     - in
     - 32
     - APB write data
   * - ``prdata``
     - out
     - 32
     - APB read data; 0 outside a read access phase
   * - ``pready``
     - out
     - 1
     - always 1, every access completes without wait states
   * - ``pslverr``
     - out
     - 1
     - error response, see Registers; 0 outside an access phase
   * - ``irq``
     - out
     - 1
     - interrupt on an alarm or a cut-off command, level, ``pclk`` domain, see Registers

All data path ports are sampled and driven on the rising edge of ``clk_es``, which is ``clk_sys`` in mode A and ``clk_otl`` in mode B.
The demapper and mapper see the same clock through their own muxes on the same select.

Write port
----------

A beat is sampled at every edge at which ``wr_valid`` is 1.
The write port is never stalled: every sampled beat is either accepted or dropped, and the outcome is decided by the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - condition
     - outcome
     - counted in
   * - data path in reset or in its initialization sweep
     - ignored
     - nothing
   * - tributary not enabled
     - dropped, no alarm
     - disabled drops
   * - occupancy + 1 > 2 x quota
     - dropped, overflow alarm
     - overflow drops
   * - the beat starts a page and no pair has a prefetched free page
     - dropped, overflow alarm
     - overflow drops
   * - the target pair's write queue is full after this cycle's drain
     - dropped, overflow alarm
     - queue-full drops
   * - otherwise
     - accepted
     - occupancy + 1

Occupancy is the number of accepted beats of the tributary that no request has returned yet.
The occupancy that the quota rule uses for a beat sampled at edge k counts every beat accepted at an edge before k, less every beat returned to a request sampled at edge k - 2 or earlier.
A request sampled at edge k - 1 or k may therefore not yet have lowered it.

A dropped beat changes no tributary state and takes no page.
A beat starts a page when the tributary's previous accepted beat was the second beat of its page, or when the tributary holds no page.
The first beat of a page goes to the pair whose write queue is shortest, with ties taken round-robin from the pair of the last page taken, and pairs without a prefetched free page skipped.
The second beat of a page goes to the pair of its page.

Each pair's write queue holds ``WQ_DEPTH`` = 4 beats and drains one beat into its banks in every cycle in which the pair is not read.
A run of up to ``WQ_DEPTH`` consecutive reads of one pair is absorbed with no queue-full drop while at most one beat a cycle is written to that pair.
A request that finds its tributary empty reads no pair.
A longer run can fill the queue, and the next beat for that pair is then dropped.

Read port
---------

A request is sampled at every edge at which ``rq_valid`` is 1, and its response is driven from the sixth edge after it, for exactly one cycle.
For a request sampled at edge k, ``rd_valid`` or ``rd_underflow`` and ``rd_trib`` change right after edge k + 6 and are sampled by the mapper at edge k + 7.
Read latency is six cycles in both modes, for every tributary and every pattern of requests.

A request returns the oldest beat of its tributary that was accepted and not yet returned, with ``rd_valid`` set.
A request sees every beat accepted at the same edge as the request or earlier.
A request that finds the tributary empty returns ``rd_underflow`` and is counted in counter 3.
It sets the tributary's underflow alarm only if the tributary is enabled, judged by the same enable that decides the page return for that request (Pages and the pool).
While an ``ENABLE`` or ``DISABLE`` for the tributary is in flight, the alarm may or may not be set.
A tributary that was never enabled therefore raises no alarm when it is read, and its empty reads show only in counter 3.
A request for a tributary that is not enabled still returns its remaining beats.
Requests sampled during the reset or the initialization sweep are ignored and get no response.

Pages and the pool
------------------

The pool has 512 pages of two beats.
Each enabled tributary can hold up to its quota plus one pages, because a page is returned only when the reader moves on to the next page.
A page freed by a request sampled at edge k can start a page for a beat sampled at edge k + 3 or later.
When its pair already holds three prefetched free pages, it goes through the pair's free-page FIFO and comes back later, but the pair then has pages to give.
The pool never runs dry while the sum of (quota + 1) over the enabled tributaries is at most 508, which leaves four pages for the return path.
A tributary that was disabled, or whose quota was lowered, counts with its old quota until it has been read down.

An enabled tributary keeps its last page even when every beat has been read.
A disabled tributary returns its last page when a request finds it empty, unless a beat for it is accepted in the same cycle, which can happen only while an ``ENABLE`` or ``DISABLE`` command for it is in flight.
A request frees at most one page, so a request that reads the only beat of a disabled tributary's new page frees the previous page and leaves the new one for the next request.
To deprovision a tributary, software sends ``DISABLE`` and the mapper reads the tributary until it reports underflow.
The tributary then holds no page, and the deprovisioning raises no alarm and no ``irq``, because the empty read finds the tributary disabled.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - a beat and a request for the same tributary at one edge
     - the request sees the beat; if the tributary was empty before, the request returns that beat
   * - a request for a beat that is still in a write queue
     - the beat is returned from the queue; if the queue holds two beats for the same bank row, the younger one
   * - a page freed and reallocated while a beat of its old use still waits in a queue
     - the queue drains in order, so the bank ends with the new beat; reads of the new beat return the new data
   * - a command and a beat of the same tributary
     - the order is free while the command is in flight; every beat sampled after ``BUSY`` falls is judged by the new setting
   * - an alarm set and a ``CLEAR`` of it in one cycle
     - the set wins and the alarm stays 1
   * - a disabled tributary read empty while a beat for it arrives
     - the beat is dropped as a disabled drop and does not hold back the page's return
   * - an empty read while an ``ENABLE`` or ``DISABLE`` for the tributary is in flight
     - the underflow alarm is set if the enable that the request reads is 1, so either outcome can be seen; counter 3 counts the response in both cases
   * - an APB access while ``presetn`` is asserted
     - ignored, with ``prdata`` and ``pslverr`` 0, from the second ``pclk`` edge that samples ``presetn`` low (Resets)
   * - an APB access during a power-on
     - ignored, with ``prdata`` and ``pslverr`` 0, if its access phase ends at power-on edge 5, 6 or 7, even where ``presetn`` has already risen (Resets)
   * - an APB access while only ``es_rst_n`` is asserted
     - registers are read and written as usual; a write of ``CMD`` whose access phase ends at the second ``pclk`` edge that samples ``es_rst_n`` low or later returns ``pslverr`` and starts nothing, because ``BUSY`` is 1 (Resets)
   * - a command written while the mux hands over
     - completes once ``clk_es`` runs on the new clock
   * - ``es_rst_n`` or ``presetn`` alone while the mux hands over
     - the switch finishes on ``CTRL.CLK_SEL``
   * - a power-on reset while the mux hands over
     - ``clk_es`` returns to ``clk_sys``

Registers
---------

Registers are 32 bits wide at the byte addresses below, and bits not listed read 0.
A read or write of an address not listed returns ``pslverr`` and reads 0.
A write of a RO register changes nothing and returns no ``pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``CLK_SEL`` (0 ``clk_sys``, 1 ``clk_otl``), reset only at power-on; bit 1 ``IRQ_EN``, enables ``irq``, reset by ``presetn``
   * - 0x004
     - ``STATUS``
     - RO
     - see fields
     - bit 0 ``CLK_ACTIVE``, 1 while ``clk_otl`` drives ``clk_es`` and 0 otherwise, also while the mux hands over; bit 1 ``SWITCH_DONE``, 1 when ``CLK_ACTIVE`` equals ``CLK_SEL`` and the mux is not switching; bit 2 ``READY``, data path out of reset and initialized; bit 3 ``BUSY``, a command in flight or ``READY`` 0; bit 4 ``ALARM``, OR of every alarm bit; bit 5 ``ABORTED``, the last command was cut off by ``es_rst_n``, an ``irq`` source
   * - 0x008
     - ``CMD_ARG``
     - RW
     - 0
     - bits 8:0 ``QUOTA`` in pages, 0 to 511
   * - 0x00C
     - ``CMD``
     - RW
     - 0
     - bits 7:0 ``TRIB``; bits 11:8 ``OP``; a write starts the command
   * - 0x010
     - ``CMD_RESULT``
     - RO
     - 0
     - result of the last completed command

A write of ``CMD`` while ``BUSY`` is 1, or with an ``OP`` not listed below, returns ``pslverr``, starts nothing and leaves ``CMD`` unchanged.
``BUSY`` rises in the cycle after the write of ``CMD`` and falls when the command has completed and ``CMD_RESULT`` holds its result.
Every command is idempotent, so a command cut off by a reset can simply be sent again.

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - OP
     - name
     - action and result
   * - 1
     - ``ENABLE``
     - enable the tributary with quota ``CMD_ARG.QUOTA``; result 0
   * - 2
     - ``DISABLE``
     - clear the tributary's enable; result 0
   * - 3
     - ``QUOTA``
     - set the quota to ``CMD_ARG.QUOTA`` and leave the enable as it is; result 0
   * - 4
     - ``STATUS``
     - result bits 10:0 occupancy, bit 11 holds a page, bit 12 enabled, bit 13 overflow alarm, bit 14 underflow alarm
   * - 5
     - ``CLEAR``
     - clear the tributary's two alarm bits; result as ``STATUS`` from before the clear
   * - 6
     - ``COUNTER``
     - result bits 15:0 counter ``TRIB[1:0]``: 0 overflow drops, 1 queue-full drops, 2 disabled drops, 3 underflow responses; each counter stops at 0xFFFF
   * - 7
     - ``CLEAR_COUNTERS``
     - set the four counters to 0; result 0

A command takes ``CMD_ARG.QUOTA`` as it stands at the ``CMD`` write, and a later write of ``CMD_ARG`` does not change it.
A ``QUOTA`` or ``ENABLE`` command completes within 300 ``clk_es`` cycles even under one write every cycle, plus the handshake of about four ``pclk`` and four ``clk_es`` cycles each way.
The alarm bits are sticky until ``CLEAR``.
``irq`` is ``IRQ_EN`` and (``ALARM`` or ``ABORTED``), registered on ``pclk``, so a command cut off by ``es_rst_n`` raises it as an alarm does, at the edge that sets ``ABORTED``.
It stays 1 until the next command is started and the alarms are cleared, or until ``IRQ_EN`` is cleared.

Clock switch
------------

Software switches ``clk_es`` in every block on the select at once:

#. Stop ``wr_valid`` and ``rq_valid`` at the demapper and mapper, and wait seven cycles for the last responses.
#. Write ``CTRL.CLK_SEL``.
#. Poll ``STATUS.SWITCH_DONE`` in every block on the select until each reads 1.
#. Start traffic again.

The stored beats, contexts and alarms are kept through the switch.
Transfers during a switch are not defined, because each block's mux synchronizes the select on its own and their last edges on the old clock can differ by a cycle.
Through a switch, ``clk_es`` shows no high or low phase shorter than the same phase of the clock that it comes from, before or after the switch.
In the routed block the rising and falling edges are delayed differently, so at a register the phases of ``clk_sys`` differ from 500 ps by up to 20 ps at SS (run r11_clock_switch_timed).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - reset
     - minimum length
     - what it does
   * - ``es_rst_n`` and ``presetn`` together (power-on)
     - 50 ns, with ``clk_sys`` and ``pclk`` running, from any state
     - everything, including ``CLK_SEL`` and the clock mux, which restarts on ``clk_sys``
   * - ``es_rst_n`` alone
     - 50 ns
     - the data path and the ``clk_es`` half of the command handshake; every stored beat, page, context, alarm and counter is lost; ``clk_es`` keeps running in its mode
   * - ``presetn`` alone
     - 50 ns
     - the APB registers but ``CLK_SEL``, ``STATUS.ABORTED`` included, and both halves of the command handshake; stored beats, alarms and counters are kept; ``clk_es`` keeps running in its mode

The two pins together are a power-on once both have been sampled low at two consecutive ``pclk`` edges.
Let edge 1 be the first ``pclk`` edge at which both are sampled low.
If both are still sampled low at edge 2, the power-on takes effect at edge 4, whether or not either pin has risen since: the clock mux and ``CLK_SEL`` are reset and ``clk_es`` moves to ``clk_sys``.
Until then ``clk_es`` stays in its mode.
Let edge R be the first ``pclk`` edge, from edge 3 on, at which either pin is sampled high.
The mux and ``CLK_SEL`` stay reset until edge R + 2, and ``clk_es`` stays on ``clk_sys``.
Low together for 25 ns or more, the pins are a power-on; for less than 9 ns they are not, and each does what it does alone, so ``CLK_SEL`` and ``clk_es`` are kept; in between, either can happen.
In every case the clock mux, its synchronizers and ``CLK_SEL`` are reset together or not at all.

The move cuts no phase, as in a clock switch.
A ``clk_otl`` high phase in progress at edge 4 ends whole, ``clk_es`` then stays low, and from the fourth or fifth ``clk_sys`` edge after edge 4 it carries ``clk_sys``, at most 45 ns after the later pin falls.
The data path takes the assertion of ``es_rst_n`` on the clock that ``clk_es`` runs on.
Where ``clk_es`` has no edge before the move, as with ``clk_otl`` stopped in mode B, the data path enters reset at the third ``clk_es`` edge on ``clk_sys``, within 48 ns of the later pin falling, so before the pins of a 50 ns power-on rise.

Assertion of ``es_rst_n`` reaches the data path registers through a synchronizer and two further ``clk_es`` registers, so that every register enters reset on one edge, at most four cycles after the pin falls.
The outputs ``rd_valid`` and ``rd_underflow`` are 0 from that edge until the first response after the reset.

After ``es_rst_n`` rises, let edge 1 be the first ``clk_es`` edge at which it is sampled high.
The data path leaves reset at edge 4 and then clears the write and read contexts in 128 cycles.
Beats and requests sampled at edge 133 or later are accepted; those sampled before are ignored.
``STATUS.READY`` is 1 from then on, after its synchronization into ``pclk``.

After a power-on the same holds, with edges of ``clk_es`` on ``clk_sys`` from the move on.
A ``CMD`` write is accepted once ``STATUS.READY`` is 1 and ``STATUS.BUSY`` is 0; until then it returns ``pslverr`` and starts nothing.

Let edge 1 be the first ``pclk`` edge at which ``presetn`` is sampled low.
An access whose access phase ends at edge 1 is carried out; from edge 2 accesses are ignored, and the APB registers but ``CLK_SEL`` are reset at edge 2.
After ``presetn`` rises, the first APB access may start at the second ``pclk`` edge at which it is sampled high.

Let edge 1 be the first ``pclk`` edge at which ``es_rst_n`` is sampled low.
A ``CMD`` write whose access phase ends at edge 1 or earlier is accepted, and if its command is still in flight at edge 2, it is cut off there and ``STATUS.ABORTED`` is set.
From edge 2 until ``STATUS.READY`` is 1 again, a ``CMD`` write returns ``pslverr`` and starts nothing, because ``BUSY`` is 1.
A command in flight when either reset is asserted is executed at most once, and before any later command takes effect.
When ``es_rst_n`` cut it off, ``STATUS.ABORTED`` is 1 until the next command is started.
