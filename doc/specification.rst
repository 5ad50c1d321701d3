=================
RFA Specification
=================

1 Design
========

The receive frame adapter (RFA, top module ``rfa``) takes the decoded line stream of the OpenZR+ oFEC
decoder in a pluggable coherent DSP and delivers client words to the host PCS. It is one flat hardened
block in ASAP7 with three functional clock domains (line, core and cfg), eight two-clock SRAMs and an
on-chip clock controller for each fast domain. The block is not partitioned. About 50,000 cells and eight
small macros route in one run, and a flat clock tree has no partition boundary whose latency would have to
be balanced against the insertion budget.

The data path runs from the south edge to the north edge. The decoder delivers up to eight 64-bit words per
``clk_line`` cycle. The lane ingress puts them in frame order and assembles rows of eight words, which are
written into the lane reorder buffers. Each buffer holds one column of 128 rows and is also the crossing
into ``clk_core``. On the core side each row is read, rotated to the bit offset of the frame alignment word
(FAW), stripped of overhead, stuffing and padding, packed into 512-bit words, demapped to one or four
clients and sent out of the north edge. The register port on ``clk_cfg`` holds the configuration and reads
status from both fast domains. Its ports and registers are given in the RFA Interface.

The units are listed in the following table. The cell figures are the plan's first estimates with
``ALIGN_OFFSETS`` at 32. The first synthesis of the whole block gave 55,478 standard cells at 16.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 42 10

   * - Unit
     - Modules
     - Domain
     - Contents
     - Cells (est.)
   * - Lane ingress and boundary tracker
     - ``rfa_ingress``
     - line
     - capture registers, valid count and lane ranks, frame position tracker, word crossbar, row tags
     - 6,000
   * - Lane reorder buffers
     - ``rfa_lane_buffers``, ``rfa_sram_128x64``
     - line, core
     - eight ``fakeregfile_128x64``, Gray row pointers, 128-entry tag store, overflow and flush control
     - 2,500
   * - Deskew and frame aligner
     - ``rfa_aligner``, ``rfa_aligner_search``
     - core
     - 1024-bit window, FAW search, two-stage rotate
     - 14,000
   * - Stuff and padding remover with gearbox
     - ``rfa_gearbox``
     - core
     - keep mask from the frame map, word packing into 512-bit words
     - 9,000
   * - Client demapper and egress
     - ``rfa_demapper``
     - core
     - client staging, two-entry skid buffer, egress registers
     - 12,000
   * - Register port
     - ``rfa_regs``, ``rfa_config_link``, ``rfa_status_link``
     - cfg
     - four-phase port, configuration, status snapshots, handshakes to both fast domains
     - 4,000
   * - Clocking
     - ``rfa_clocking``, ``rfa_clock_controller``
     - all
     - two controllers, four root gates, clock muxes, reset synchronizers
     - 500

The parameter ``ALIGN_OFFSETS`` is the number of candidate bit offsets that the aligner tests per cycle. Its
legal values are 16, 32 and 64 (it must divide 512). It is set to the legal value that brings the cell count
of the first synthesis nearest 50,000, which is 16 (55,478, 56,030 and 56,908 cells at 16, 32 and 64). It
changes the acquisition time (section 5.2) and has no effect on the steady throughput.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has the four clock inputs in the following table. The three functional clocks are asynchronous to
one another. Setup uncertainty is 3% of the period and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_line``
     - DSP PLL (60.14 GBd at 64 symbols per cycle)
     - 939.8 MHz
     - 1.064 ns
     - 32 ps
     - 8 ps
   * - ``clk_core``
     - host-side PLL
     - 1.0 GHz
     - 1.000 ns
     - 30 ps
     - 8 ps
   * - ``clk_cfg``
     - management clock
     - 125 MHz
     - 8.000 ns
     - 240 ps
     - 8 ps
   * - ``tck_scan``
     - tester
     - 100 MHz
     - 10.000 ns
     - 300 ps
     - 8 ps

2.2 Clock structure
-------------------

Each fast clock enters a clock controller placed beside its port. The controller passes the PLL clock through
a pulse gate (an ``rfa_clock_gate`` with its test enable tied low) and then through an ``rfa_clock_mux`` that
selects ``tck_scan`` while ``test_mode`` and ``scan_en`` are both high. The controller output is the free
branch of the domain. Root clock gates (``rfa_clock_gate`` with ``SE`` on ``scan_en``) are placed beside the
controller and feed the gated branches. The cfg domain has no controller, and its mux selects ``tck_scan`` on
``test_mode`` alone. The branches and the registers on them are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Branch
     - Path from the port
     - Registers
   * - ``clk_line_free``
     - controller A
     - capture valid and ``ing_sof`` registers, the per-lane capture gates and the lane data registers behind
       them, line gate enable, read pointer synchronizer, flush handshake, configuration and snapshot receivers
   * - ``clk_line_gated``
     - controller A, line root gate
     - ingress pipeline and tracker, SRAM write ports, tag store, write pointer
   * - ``clk_core_free``
     - controller B
     - write pointer synchronizer, rows-available term, core gate enables, flush handshake, configuration and
       snapshot receivers
   * - ``clk_core_pipe``
     - controller B, core pipeline root gate
     - SRAM read ports, read pointer and control, aligner, gearbox, demapper staging
   * - ``clk_core_egress``
     - controller B, core egress root gate
     - skid buffer, egress output registers, ``egr_ready`` register
   * - ``clk_cfg_free``
     - cfg mux
     - cfg gate enable, reset synchronizer, handshake synchronizers
   * - ``clk_cfg_gated``
     - cfg mux, cfg root gate
     - register port and configuration registers
   * - ``tck_scan``
     - port
     - controller configuration chain (at-speed bits A and B)

In functional mode the pulse gate is open. Its enable flop is loaded high on every PLL edge, and the asserted
domain reset opens the gate directly, so the first PLL edge of a reset passes whatever the flop powers up
with. In test mode the gate is closed except for one capture window. The
controller synchronizes ``scan_en`` to its PLL clock with two flops. When the synchronized value falls and the
at-speed bit of the controller is set, the pulse gate opens for two PLL cycles. Counting from the first PLL
edge that samples ``scan_en`` low, the fourth edge is the launch pulse and the fifth the capture pulse. The
gate then stays closed until ``scan_en`` rises and falls again. The synchronizer and window flops have no
reset and are not scanned. They settle within three PLL edges, because ``test_mode`` low forces the enable
high and ``scan_en`` high clears the window.

Both mux inputs are low whenever a mux select changes, because the tester holds ``tck_scan`` low while
``scan_en`` switches and the pulse gate is closed at that time. The switch therefore makes no pulse or
glitch. The test enable of the pulse gate is tied low for the same reason, since a gate forced open by
``scan_en`` would pass the PLL clock to the mux during the switch.

2.3 Modes
---------

Three modes are timed. The clock that reaches each domain in each mode is given in the following table.

.. list-table::
   :header-rows: 1

   * - Domain
     - ``func`` (``test_mode`` 0, ``scan_en`` 0)
     - ``shift`` (``test_mode`` 1, ``scan_en`` 1)
     - ``capture`` (``test_mode`` 1, ``scan_en`` 0)
   * - line
     - ``clk_line`` through controller A
     - ``tck_scan``
     - one launch and one capture pulse of ``clk_line`` if bit A is set
   * - core
     - ``clk_core`` through controller B
     - ``tck_scan``
     - one launch and one capture pulse of ``clk_core`` if bit B is set
   * - cfg
     - ``clk_cfg``
     - ``tck_scan``
     - ``tck_scan``
   * - controller configuration chain
     - ``tck_scan``
     - ``tck_scan``
     - ``tck_scan``

Crossings between domains are asynchronous in all three modes.

2.4 Crossings
-------------

Signals that pass between domains use the schemes in the following table. Each crossing is
constrained by ``set_max_delay -ignore_clock_latency`` of the smaller period together with
``set_false_path -hold``, and carries a written reason in the constraints.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - line
     - core
     - SRAM data and row tags, read only for rows that the synchronized Gray write pointer shows complete
   * - core
     - line
     - Gray read pointer through a two-stage synchronizer
   * - line, core
     - core, line
     - flush requests and acknowledges, four-phase, through ``rfa_sync``
   * - cfg
     - line, core
     - configuration copy held stable in cfg, loaded by a synchronized four-phase request
   * - line, core
     - cfg
     - status word held stable in the fast domain, taken by cfg on the synchronized acknowledge
   * - line, core
     - cfg
     - in-reset flags through ``rfa_sync``
   * - reset ports
     - each domain
     - ``rfa_reset_sync``, asserted asynchronously and released on the second edge

The Gray write pointer steps on the ``clk_line`` edge that writes a row's last column and its tags (section
4.1). The SRAM read and the tag registers take that row no sooner than the third ``clk_core`` edge after the
edge at which the first synchronizer stage takes the new pointer, so the data and tags have settled for more
than three core cycles against the 1.0 ns bound of the crossing.

3 Lane ingress and boundary tracker
===================================

Each line cycle carries up to eight words. Lane i is ``ing_data[64i+63:64i]`` and carries a word when
``ing_valid[i]`` is set. Any subset of lanes may be valid, and the words of one cycle follow lane order. The
first valid word of a cycle takes the current word position, the next valid word the position after it, and
so on. Bit b of word (r, c), in row r and column c, is bit 512r + 64c + b of the line stream.

The ingress is a pipeline of five registered stages: capture, valid count and lane ranks, tracker, crossbar
select, and the crossbar into the registered SRAM write inputs. The capture data registers of lane i sit
behind a clock gate enabled by ``ing_valid[i]``. The valid count and the ranks are registered ahead
of the tracker, so that the tracker loop holds only an add, a wrap (the sum and the sum less the frame length
are formed in parallel) and a select, which fit in one line cycle.

The tracker keeps ``pos``, the word position within the frame, modulo 8 x FRAME_ROWS. A FRAME_ROWS below 64
is used as 64, and a new value takes effect at the next frame start. A frame starts at a load or a reload, in
the cycle in which the position wraps with words left over, or with the first valid word after a frame that
ended on a row boundary. The tracker loads the frame length at each of these, so a value that lands while
the line is idle at a frame end is used for the next frame. The load sits on the enable of the register
that holds the frame length less two rows, whose only new input is the registered origin flag, so the add,
wrap and select of the position loop are unchanged. Releases 1.1 and 1.2 loaded the length only at a load,
a reload or a wrap, and used an old value one frame longer after an idle frame end (RFA Design Review, E4).
ECO 2 added the load at the origin. The decoder flags with ``ing_sof`` the
cycle whose first valid word is word 0 of a frame. An ``ing_sof`` agrees when ``pos`` is 0 at the start of
its cycle. A missing ``ing_sof`` is not an error, because the position runs on as a flywheel. A disagreeing
``ing_sof`` counts in SOF_ERRORS. The third disagreeing ``ing_sof`` in a row, with no agreeing one between
them, reloads the tracker. The first valid word of that cycle becomes word 0, the partial row is discarded
and its row address reused, RELOADS counts, and the first row written after the reload carries the gap tag.
An ``ing_sof`` in a cycle with no valid word is ignored. After a reset, a flush or the loss of the line
configuration the tracker is unlocked, and the first ``ing_sof`` loads it without counting an error and sets
frame_locked.

Because a frame is a whole number of rows and a reload discards the partial row, at most one row completes
per line cycle, and the write pointer moves by 0 or 1 per cycle. An immediate assertion in the RTL checks
this.

4 Lane reorder buffers
======================

4.1 Writing and reading
-----------------------

Buffer c is an ``rfa_sram_128x64`` wrapper around one ``fakeregfile_128x64``. It receives column c of each
row at address (row pointer mod 128), is written on ``clk_line_gated`` and is read on ``clk_core_pipe``. The
8-bit write pointer counts completed rows and advances on the edge that writes the last column of a row. It
crosses to the core in Gray code through a two-stage synchronizer, and the read pointer crosses back the same
way. The Gray copy of the write pointer, on the free line branch, is loaded with the Gray code of the
pointer's next value, so it steps on the same edge as the pointer, the last column's write and the row's tags.
Its next value is 0 during a flush, and it holds while the line's own flush request waits for the core to stop
(section 10.2). Release 1.1 loaded the Gray copy from the pointer itself, one line cycle later. ECO 1 removed
that stage to meet the latency limit (section 12.2). A 128-entry tag store on ``clk_line`` holds a first-row flag (row 0 of a frame) and a gap flag (first
row written after a gap) for each row. The core reads a row and its tags only after the synchronized pointer
shows the row complete.

The reader issues one read per core cycle while rows are available, no flush is active and the core
configuration is valid. The read issue is registered, and the row (``rd_data``, straight from the SRAM
outputs) and its tags appear one ``clk_core_pipe`` edge later.

4.2 Overflow
------------

The decoder cannot be stalled. A row may start, with its first word written, only if wr_ptr - rd_ptr is at
most 127 at that moment, counting the row being started. Otherwise the writer drops words up to the next
frame start (``pos`` returning to 0, or a reload), sets the sticky overflow flag, counts in DROPPED_ROWS each
row position passed while dropping, and tags the first row written after the gap. A row position counts when
its first word is dropped, so a row cut short by a reload or by the line stopping counts too. Words dropped during a
flush or while the line configuration is not valid are not counted. The core ends the cut frame at the gap
row, discards partial words and keeps checking the alignment (section 5.4).

The 128 rows hold 136 ns of line data at eight words per cycle (128 x 1.064 ns), and about 145 ns at the
nominal valid ratio of 15 of 16. This is the elasticity against ``egr_ready`` low (section 9).

5 Deskew and frame aligner
==========================

5.1 Rotate
----------

The aligner holds the previous row. When row r+1 arrives, the 1024-bit window {row r+1, row r} gives aligned
row r as window[X +: 512], where X (0 to 511) is the bit offset of the FAW. Aligned bit j of row r is line
stream bit 512r + X + j. Because frames are whole rows and follow one another without a gap, the aligned
stream is the line stream shifted by X. The rotate has two registered stages, a 64-bit word select followed
by a bit shift, fed straight from the SRAM outputs and the held row. The select registers are replicated for
each 64-bit output slice, because one register would fan out to all 512 output bits across the die.

5.2 Search and acquisition
--------------------------

While out of frame, the aligner captures the window of line rows 0 and 1 of a frame (row 0 carries the
first-row tag) and tests ``ALIGN_OFFSETS`` consecutive offsets per cycle for the 64-bit FAW, from offset 0
upwards. A search therefore takes 512 / ``ALIGN_OFFSETS`` core cycles (32, 16 or 8 cycles for 16, 32 or 64
offsets), plus the comparison pipeline. The lowest matching offset is taken, and CORE_STATUS
shows it from then on. A search without a match waits for the next frame. A search keeps the search unit
busy for up to 512 / ``ALIGN_OFFSETS`` + 2 core cycles (34 at ``ALIGN_OFFSETS`` 16), less when it matches
early. A frame whose rows 0 and 1 reach the aligner in that time is not searched, and the search takes the
next frame that starts after it. This happens when a reload starts a frame a few rows after another frame
start.

In frame is declared when the aligned row 0 of the next frame holds the FAW at the same X. A miss there
starts a new search, which takes rows 0 and 1 of the next frame. Output starts at the first frame start after in frame is declared, and its first row
carries ``al_sync``. From a clean stream, acquisition takes two to three frames. At the defaults a frame lasts
1024 / 7.5 = 136.5 line cycles (145 ns), so acquisition takes about 290 to 440 ns. The shortest frame
(64 rows at eight words per cycle) lasts 64 line cycles (68 ns), which still holds a whole search of
32 core cycles at ``ALIGN_OFFSETS`` 16.

5.3 In frame and out of frame
-----------------------------

While in frame, the FAW is checked at X in the aligned row 0 of each frame. Four consecutive misses declare
out of frame, count in OOF_EVENTS, stop the output and start a new search, which takes rows 0 and 1 of the
next frame. A search can therefore start from the frame after the one whose check was the fourth miss. The
check follows the rotate by one stage, so aligned rows 0 and 1 of that frame have left the aligner when out of
frame is declared. Up to two client words of that frame can still leave (made of the last partial gearbox
word of the frame before, aligned row 0 and the first words of aligned row 1), and the partial gearbox word
that they leave behind is discarded, and counted in DISCARDED_WORDS, at the next ``gb_sync``. A restart
(section 10) also returns the aligner to search but is not counted as an out-of-frame event.

5.4 Gap rows
------------

A row with the gap tag is never paired with the row before it, so the aligned row that would span the gap is
dropped. The gap row is line row 0 of a new frame, and the aligned row 0 formed from it goes out with
``al_sync``. The aligner stays in frame and goes on checking the FAW at X, so a cut that moved the alignment
ends in out of frame after four frames.

6 Frame map
===========

The aligned frame has FRAME_ROWS rows of eight 64-bit words, and word (r, c) has the linear index 8r + c. The
words in the following table are removed, each of them a whole 64-bit word. All other words are payload, and
payload is taken in order of linear index.

.. list-table::
   :header-rows: 1

   * - Removed word
     - Position
     - Words at the defaults
   * - FAW, ``64'h5A0F_F0A5_C33C_96E1`` (``rfa_pkg::FAW``)
     - (0, 0), FAW bit 0 in aligned bit 0
     - 1
   * - Overhead
     - (0, 1)
     - 1
   * - Fixed stuff
     - (r, 7) for each r with r mod 16 = 15
     - 8
   * - Pad
     - the last PAD_WORDS words of the frame (8r + c >= 8 x FRAME_ROWS - PAD_WORDS)
     - 7, one of which is also stuff
   * - OTUC columns (OTUC mode only)
     - each column c >= OTUC_COLUMNS
     - 256 at 6 columns

At the defaults (FRAME_ROWS 128, PAD_WORDS 7) the frame holds 1024 words. The FAW, the overhead, eight stuff
words and seven pad words make 17 entries, but word (127, 7) is both stuff and pad, so 16 words are removed
and 1008 remain. A frame in 400GbE or 4 x 100GbE mode therefore carries 1008 payload words (98.4% of the
frame), which fill 126 gearbox words with none left over. In OTUC mode at the default OTUC_COLUMNS of 6,
columns 6 and 7 are removed (they hold all the stuff words and two of the pad words). The FAW, the overhead
and the five pad words in columns 1 to 5 of row 127 go as well, which leaves 768 - 7 = 761 payload words
(74.3% of the frame). An OTUC_COLUMNS of 0 or above 8 is used as 8.

The frame map is CONTROL (the client mode), FRAME_ROWS, PAD_WORDS and OTUC_COLUMNS. A write that changes
one of them is sent to the line first, marked as a map that the core has yet to take, and the line lands it
held: it writes no row and counts no dropped row, while the core goes on reading the rows already buffered
and forms them with the old map. The map is then sent to the core. Its landing restarts the core pipeline
and flushes the buffers at both ends as a core reset does (section 10.2), so no row written under one map
is read with another. When the core's transfer has completed, cfg sends the line a word without the mark,
which releases it. Writing resumes at the first ``ing_sof`` after the flush and the release, with the new
frame length, and the first row carries the gap tag. A counter clear that reaches the line while it is held
takes effect when writing resumes.

7 Stuff and padding remover with gearbox
========================================

The gearbox forms a keep mask for each aligned row from the row index (counted from the row marked
``al_first``), the client mode and the frame map. Stage 1 forms the mask and the rank of each kept word, and
stage 2 packs the kept words in order into 512-bit words, with the earliest in bits [63:0]. An aligned row
keeps at most eight words, so at most one gearbox word completes per row. ``gb_sof`` marks the gearbox word
that holds the first payload word of a frame. On ``al_sync`` or a restart the partial word is discarded and
its word count is added to DISCARDED_WORDS, and the next word goes out with ``gb_sync``.

8 Client demapper
=================

8.1 400GbE and OTUC
-------------------

In 400GbE and OTUC mode each gearbox word is a client word of client 0. OTUC differs only in the frame map,
which keeps fewer columns (section 6).

8.2 4 x 100GbE
--------------

In 4 x 100GbE mode block j (bits [128j+127:128j]) of each gearbox word belongs to client j. Each client packs
four of its blocks into a 512-bit client word, with the earliest block in bits [127:0]. Every gearbox word
thus carries one block for each client, and each client completes one word per four gearbox words. If the
four clients started together, all four would complete in the same gearbox word, three would wait for the
egress, and the pipeline would stall to 4 words in 7 cycles (293 Gb/s).

To avoid this, client k discards its first k blocks after ``gb_sync``. Client k then completes its words at
gearbox words 3 + k + 4m (m = 0, 1, 2, ...), counted from 0 at ``gb_sync``, as shown in the following table.
The completion phases 3, 4, 5 and 6 are distinct modulo 4, so from gearbox word 3 on one client word
completes per gearbox word, and the egress takes it at its rate of one word per cycle. The six blocks
discarded after each ``gb_sync`` are not counted in DISCARDED_WORDS.

.. list-table::
   :header-rows: 1

   * - Gearbox word after ``gb_sync``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Client word completed
     - none
     - none
     - none
     - client 0
     - client 1
     - client 2
     - client 3
     - client 0

In steady state ``egr_client`` therefore runs 0, 1, 2, 3, 0, and so on. A client word carries ``egr_sof`` when
it holds a block from a gearbox word marked ``gb_sof``, so each client marks one word per frame. A restart or
``gb_sync`` discards the partial staging words.

9 Egress and back-pressure
==========================

One client word leaves per core cycle while ``egr_ready`` is high. The port protocol is given in the RFA
Interface, section 3. ``egr_ready`` is registered at the port, the stall of the pipeline is formed from that
register and the egress state, and a two-entry skid buffer takes the words that the pipeline sends before the
stall acts. No register inside the pipeline has a stall enable. The stall closes the core pipeline root gate,
so the whole pipeline from the buffer read address to the demapper staging stops together. Two entries are
needed because the stall takes two edges to act, one to register ``egr_ready`` and one to register the gate
enable. An assertion checks that no word arrives at a full skid buffer.

When ``egr_ready`` is low the pipeline stops and rows collect in the buffers. At the nominal valid ratio rows
arrive at 0.88 per ns, so the buffers absorb about 140 ns of ``egr_ready`` low before they overflow (128 rows,
less the few in the pointer synchronizers). Over a longer time ``egr_ready`` must be high in at least 87% of
the cycles at the defaults, which is 444 Gb/s of client data over 512 Gb/s of egress (section 12.1).
Otherwise the buffers overflow and frames are cut as in section 4.2.

10 Resets
=========

10.1 Reset of one domain
------------------------

Each domain has an active-low reset port. The port asserts the domain reset asynchronously, and the
release passes a two-stage synchronizer (``rfa_reset_sync``) on the free clock of the domain, which
``test_mode`` bypasses. All other registers use the domain reset synchronously, so a reset acts on the next
edges of the domain clock, and each root gate is held open while its domain is in reset and for four cycles
after. The counters and status of a domain are cleared only by the reset of that domain or by COUNTER_CLEAR.

A line reset clears the ingress, the tracker (which is left unlocked), the write side of the buffers, the
line counters and the line copy of the configuration. The line side starts the flush handshake
(section 10.2), which restarts the core pipeline, returns the aligner to search and withdraws any word
presented at the egress. Words are dropped until the flush handshake and the configuration transfer to the
line (section 10.3) are both complete. Writing then resumes at the first ``ing_sof``, with the gap tag on the
first row. The core counters are kept.

A core reset clears the read side of the buffers, the aligner, the gearbox, the demapper and the egress, the
core counters and the core copy of the configuration. The core side starts the flush handshake, which makes
the line drop words, zero its write pointer and unlock its tracker. The reader resumes at row 0 once the
handshake and the configuration transfer to the core are complete. The line counters are kept.

A cfg reset returns the registers of the port to their reset values and holds ``cfg_ack`` and ``cfg_rdata``
low. Both fast domains see it through a synchronizer and stop their traffic, so the line drops words and
unlocks its tracker, and the core reads no row. Their copies of the gate hold and the counter clear return
to the defaults, while their copies of the frame map keep the map in force, so the words already in the core
pipeline are completed with the map that read their rows. When the reset ends, the defaults are sent as a
frame-map change (section 6): first to the line, then to the core, whose landing restarts its pipeline and
flushes the buffers. The line and core counters are kept.

10.2 Flush handshake
--------------------

A reset of either fast domain, and the landing of a frame map at the core (section 6), empty the buffers at
both ends by a four-phase handshake in each direction. The side that was reset, or the core at a map
landing, raises its flush request and holds it after the reset ends. The
partner, on seeing the request, stops (the writer drops words, the reader reads nothing), zeroes its pointer
and raises its acknowledge. The requester then drops its request, and the partner drops its acknowledge.
Neither side moves its pointer until no handshake is active in either direction and neither side is in
reset. The writer then resumes at the next frame start, with the gap tag on its first row, and the reader
resumes at row 0. ``line_flush`` and ``core_restart`` stay high throughout, so the line gate stays open and
the core pipeline stays in restart. Requests and acknowledges cross through ``rfa_sync``.

Because each side waits for the acknowledge of a zeroed pointer, a reset pulse of any length leaves both
pointers at 0 before either of them moves. A reset of both fast domains at once runs both handshakes, which
may complete in either order.

10.3 Configuration transfer and resend
--------------------------------------

The configuration is held in cfg and sent to each fast domain by a four-phase level handshake, from a copy
taken when the transfer starts. A write to a configuration register is acknowledged once the cfg register
holds the value and is carried by the next transfer. After a line or core reset, the whole configuration is
sent to that domain again, and after a cfg reset the defaults are sent to both. Until that transfer lands the
traffic of the domain stays off and its root gate is held open, so that its configuration registers get the
edges they need even with the line down. A status read of a domain answers 0 from the start of its reset
until the transfer lands. A transfer that carries a frame map to the core waits until the line has taken
the same values, and no transfer to the line starts while such a transfer to the core is under way.

10.4 Ports in reset
-------------------

No port accepts a transfer while the logic behind it is in reset. The behaviour of each port group is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - Line reset
     - Core reset
     - cfg reset
   * - ``ing_*``
     - words dropped until the flush and the configuration transfer complete, then written from the next
       ``ing_sof``
     - words dropped until the flush completes, then written from the next ``ing_sof``
     - words dropped until the defaults have landed at the core, the flush completes and cfg has released
       the line (section 6), then written from the next ``ing_sof``
   * - ``egr_*``
     - the presented word is withdrawn by the restart, and ``egr_valid`` stays low until new frames are
       aligned
     - ``egr_valid``, ``egr_sof`` and ``egr_client`` low from the first ``clk_core`` edge of the reset
     - words already in the pipeline may leave, each formed with the frame map in force before the reset; a
       word still presented when the defaults land at the core is withdrawn by the restart
   * - ``cfg_*``
     - served, a line status read answers 0, or the snapshot for a read that the reset meets
     - served, a core status read answers 0, or the snapshot for a read that the reset meets
     - ``cfg_ack`` and ``cfg_rdata`` low from the first ``clk_cfg`` edge of the reset, a request waits
   * - ``scan_*``
     - not affected
     - not affected
     - not affected

11 Clock gating and idle power
==============================

During line loss the host keeps all clocks running so that the DSP can reacquire, so idle power is saved by
the root gates. Standard-cell power with the line down must be at most 15% of full load on the sustained 400G
workload. The enable of each gate is registered on the free branch beside the gate. The value registered after
edge E decides whether edge E+1 reaches the gated branch. The asserted domain reset opens the gate directly,
beside the enable register, so the first edge of a reset reaches the gated registers even when the gate was
closed, and the enable registers reset to open. The terms that open each gate are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Enable terms
   * - line
     - ``line_activity`` (a valid word arriving at or held in the line pipeline), the hold counter, reset and
       four cycles after, ``line_hold_open`` (configuration transfer or snapshot in progress), ``line_flush``
   * - core pipeline
     - ``core_rows_available``, ``core_pipe_busy``, the hold counter and ``core_hold_open``, each of them
       closed by ``core_pipe_stall``. ``core_restart``, a configuration restart, and reset with four cycles
       after open the gate in spite of the stall.
   * - core egress
     - ``core_egress_busy`` (a word presented or in the skid buffer), the core pipeline enable (current and
       next), reset and four cycles after, ``core_hold_open``
   * - cfg
     - ``cfg_req``, ``cfg_ack``, ``cfg_hold_open`` (a transfer or snapshot in progress, or a fast domain in
       reset), reset and four cycles after

The hold counter of a fast domain reloads LINE_GATE_HOLD or CORE_GATE_HOLD (at least 2 cycles) while activity
is present, and keeps the gate open until it has counted down. Its minimum of two cycles covers the one-edge
delay of the registered enable. The line gate must pass every edge at which ``row_done`` or a write enable is
high, because the Gray copy of the write pointer on the free branch steps from the pointer's next value
(section 4.1). The crossbar select stage that sets them is part of ``line_activity``, and an assertion checks
that the Gray copy equals the pointer outside a flush. A busy term is the present state of a stage that will advance without new
input, such as a row in a rotate stage, a search in progress or a complete gearbox word.

Words that a stage keeps while it waits for more input are not busy terms. These are the held row of the
aligner, the partial gearbox word and the partial client staging words. Such a word can change only when a
new row arrives, and a new row first raises ``core_rows_available``, which opens the gate. Stopping the clock
therefore loses nothing. If retained words opened the gate, it would stay open through the whole outage with
about 35,000 cells of the aligner, remover and demapper clocked at 1 GHz, and the line-down target could not
be met.

With the line down and the port idle, the clocks run only in the controllers, the free branches and the trees
up to the root gates. The free branches hold the capture valid registers, the synchronizers, the pointer
comparison, the gate enables and the in-reset flags.

12 Throughput and latency
=========================

12.1 Throughput
---------------

The decoder delivers valid words at a nominal ratio of 15 of 16, an average of 7.5 words per line cycle. The
client data rate is the line rate times the payload share of the frame. At the defaults it is
939.8 MHz x 512 x 15/16 x 1008/1024 = 444 Gb/s, which exceeds the 425 Gb/s that 400G needs by 4.5%. The
egress carries one 512-bit word per core cycle (512 Gb/s) while ``egr_ready`` is high. The figures for the
main cases are given in the following table.

.. list-table::
   :header-rows: 1

   * - Case
     - Line data
     - Client data
     - Egress occupancy
   * - 400GbE or 4 x 100GbE, 15 of 16 valid
     - 451.1 Gb/s
     - 444.1 Gb/s
     - 86.7%
   * - 400GbE or 4 x 100GbE, 8 of 8 valid
     - 481.2 Gb/s
     - 473.7 Gb/s
     - 92.5%
   * - OTUC at 6 columns, 15 of 16 valid
     - 451.1 Gb/s
     - 335.2 Gb/s
     - 65.5%

In 4 x 100GbE mode each client receives a quarter of the client data, 111 Gb/s at the nominal ratio. The core
reads at most one row per core cycle, which is above the line row rate of at most 0.94 per ns, and each stage
after the reader emits at most one word per row, so the egress is the only limit. The throughput is measured
by the workload run as client bits transferred over time in the steady part of the run.

12.2 Latency
------------

The latency of a payload line word is the time of the ``clk_core`` edge at which the client word holding its
last bit transfers, less the time of the ``clk_line`` edge that captured its first bit, in core cycles, with
``egr_ready`` high and the line delivering without a pause. The limit is 24 core cycles. A word that waits in
the gearbox or in client staging while the line is down leaves when the line returns and is not counted.

The latency of a word is a fixed time through the registers of the pipeline plus a wait for the later line
words that its client word needs. The fixed time is given in the following table, counted from the RTL, for
release 1.1 and for ECO 1, which loads the Gray copy of the write pointer on the edge that writes the row
(section 4.1).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Release 1.1
     - ECO 1
   * - Capture, count, crossbar select and write registers, and the SRAM write edge (4 line cycles)
     - 4.26
     - 4.26
   * - Gray copy of the write pointer (1 line cycle)
     - 1.06
     - none
   * - First synchronizer stage, at its worst phase just after the Gray copy changes
     - 1.00
     - 1.00
   * - Second synchronizer stage
     - 1
     - 1
   * - Read issue and SRAM read
     - 2
     - 2
   * - Aligner word select and bit shift
     - 2
     - 2
   * - Gearbox keep mask and pack
     - 2
     - 2
   * - Egress register
     - 1
     - 1
   * - Transfer on the next ``clk_core`` edge
     - 1
     - 1
   * - **Fixed time**
     - **15.32**
     - **14.26**

A row that arrives while the core pipeline root gate is closed is read one core cycle later, because the gate
enable is registered (section 11). The words that such a row releases take up to one core cycle more than the
fixed time, 15.26 cycles with ECO 1.

The aligner forms aligned row r only when line row r+1 arrives, so a client word is released by the line row
after the aligned row that holds its last payload word. The wait runs from the capture of the word to the
capture of the last word of that line row. It is made of three parts:

* The gearbox fill is the rest of the gearbox word that holds the word.
* The calendar wait, in 4 x 100GbE mode only, is the three later gearbox words of the client word.
* The aligner wait is the rest of the last aligned row and the line row after it.

The parts are counted in line words, removed words included, and converted into line cycles at the nominal
ratio, at which the decoder delivers 8 and 7 words in alternate cycles. Each frame starts in a new cycle, so
the last cycle of a frame is short. A FAW offset X places the first bit of a word X / 64 line words later
(rounded down), which shortens the wait, so the worst case has X below 64.

The worst word of each client mode at the defaults (FRAME_ROWS 128, PAD_WORDS 7, OTUC_COLUMNS 6) and the
nominal ratio is given in the following table, for release 1.1 and for the ECO 1 fixed time of 14.26 cycles.
Positions are (row, column) of the aligned frame.

.. list-table::
   :header-rows: 1

   * - Client mode
     - Worst word
     - Gearbox fill
     - Calendar wait
     - Aligner wait
     - Wait
     - Release 1.1
     - ECO 1
   * - 400GbE
     - (126, 1), first word of the last gearbox word of the frame, which ends at (127, 0)
     - 7 words
     - none
     - 15 words
     - 22 words, 4 line cycles
     - 19.58
     - 18.51
   * - 4 x 100GbE
     - (125, 1), first word of a client 0 word, which ends at (2, 1) of the next frame
     - 7 words
     - 33 words
     - 14 words
     - 54 words, 8 line cycles
     - 23.83
     - 22.77
   * - OTUC, 6 columns
     - (126, 4), first word of a gearbox word that ends at (1, 0) of the next frame
     - 20 words
     - none
     - 15 words
     - 35 words, 6 line cycles
     - 21.70
     - 20.64

At the defaults the 4 x 100GbE mode has 0.17 cycles of margin in release 1.1 and 1.23 cycles with ECO 1. Over
the operating range of section 12.3 the ECO 1 margin is 0.17 cycles, so a register added anywhere between the
ingress and the egress breaks the limit there.

The testbench measures the worst latency over every payload word in a window of each run. The quad100 run
also stops the line and restarts it at eight phases of the first capture edge against ``clk_core``, one eighth
of a core cycle apart, and measures nine 64-row frames after each start. The first of them finds the core
pipe gate closed, and the eight after it bring every client word back to the same frame position and lane
pattern. The derived and measured worst latencies are compared in the
following table.

.. list-table::
   :header-rows: 1

   * - Run
     - Client mode and frame
     - FAW offset
     - Derived worst
     - Measured worst
   * - workload
     - 400GbE, 128 rows, PAD_WORDS 7
     - 37
     - 19.58
     - 19.38
   * - quad100
     - 4 x 100GbE, 64 rows, PAD_WORDS 7
     - 250
     - 23.83
     - 23.80 in the steady window, 23.83 over the eight start phases
   * - otuc
     - OTUC, 64 rows, PAD_WORDS 3, 6 columns
     - 300
     - 19.58
     - 19.58
   * - otuc
     - OTUC, 64 rows, PAD_WORDS 3, 3 columns, random valid lanes at 80%
     - 300
     - 21.70 at the nominal ratio
     - 21.68

The worst latency at each start phase of the quad100 run is given in the following table.

.. list-table::
   :header-rows: 1

   * - Start phase (core cycles)
     - 0.000
     - 0.125
     - 0.250
     - 0.375
     - 0.500
     - 0.625
     - 0.750
     - 0.875
   * - Worst latency
     - 23.78
     - 23.70
     - 23.80
     - 23.83
     - 23.76
     - 23.66
     - 23.82
     - 23.69

The derived figures are the release 1.1 bound at the configuration of each run, from the enumeration of
section 12.3. ``make latency-bound-check`` compares every measured figure of these tables, and the two frame
maps of section 12.3, with that bound. None exceeds it, and the largest difference is 0.20 cycles, in the
workload run.

12.3 Operating range
--------------------

The limit of 24 cycles is specified for the ECO 1 pipeline over the following operating range. ECO 2 changes
only when the tracker loads the frame length, so its pipeline and bound are those of ECO 1. The fifteen points
measured by its testbench lie within that bound (``make latency-bound-check``), the worst point of the range
at 23.83 cycles, equal to its bound.

* client mode 400GbE, 4 x 100GbE, or OTUC with OTUC_COLUMNS 2 to 8 (0 and values above 8 act as 8)
* every FRAME_ROWS value (values below 64 act as 64) and every FAW offset
* PAD_WORDS 0 to 10
* the decoder delivering 7 words in every line cycle, 8 and 7 words alternately, or 8 words in every cycle,
  with each frame starting in a new cycle

The OTUC run of the testbench with random valid lanes at 80% is held to the bound at the nominal ratio, as in
section 12.2.

The bound of section 12.2 is worked out by ``scripts/latency_bound.py`` for every configuration that the
registers accept, at every gearbox or calendar phase that the stream reaches after ``gb_sync`` and from either
phase of the 8 and 7 alternation. Its option ``--brute`` walks the whole stream word by word, and with
``--brute 2000 --seed 2`` the walk gives the same worst wait on all 2,000 sampled configurations. A FAW offset
only moves a word later against the same releasing line row, so the bound at X below 64 holds for every
offset. The results are tabulated in the RFA Latency Bound. The range above is the widest in which PAD_WORDS
runs up to a value and OTUC_COLUMNS from a value.

The worst bound in the range is 23.83 cycles, a wait of 9 line cycles, which leaves 0.17 cycles of margin. It
is reached in 4 x 100GbE with 7 words in every cycle, for example at FRAME_ROWS 64, PAD_WORDS 10 and any FAW
offset below 64, by the client 0 word that starts at (60, 5) and ends at (2, 0) of the next frame. The ECO 1
bound at the defaults and any FAW offset is given in the following table, with the margin to the limit.

.. list-table::
   :header-rows: 1

   * - Client mode
     - 7 in every cycle
     - 8 and 7 alternately
     - 8 in every cycle
     - Smallest margin
   * - 400GbE
     - 18.51
     - 18.51
     - 16.38
     - 5.49
   * - 4 x 100GbE
     - 22.77
     - 22.77
     - 20.64
     - 1.23
   * - OTUC, 6 columns
     - 20.64
     - 20.64
     - 18.51
     - 3.36

Release 1.1 has the same wait and 1.06 cycles more fixed time, so it allows a wait of 8 line cycles where
ECO 1 allows 9. It meets the limit at the defaults and in every latency run of the testbench, but not over
this range, as the following table shows. The frame maps were measured on release 1.1 with a changed
testbench: the first with the test case ``bench_latency_77_rows.patch``, under which the latency goal fails
on release 1.1 (24.80) and passes with ECO 1 (23.83), the other with ECO 1's testbench patch applied to the
released RTL. With ECO 1 the testbench measures all three maps in the 4 x 100GbE run (section 16), with
23.73, 23.74 and 23.83 cycles at the 77-row map, the 7-word map and the worst point of the range.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release 1.1
     - ECO 1
   * - Defaults, 400GbE, 8 and 7 alternately
     - 19.58
     - 18.51
   * - Defaults, 4 x 100GbE, 8 and 7 alternately
     - 23.83
     - 22.77
   * - Defaults, OTUC with 6 columns, 8 and 7 alternately
     - 21.70
     - 20.64
   * - 4 x 100GbE, FRAME_ROWS 77, PAD_WORDS 7, FAW offset 40, 8 and 7 alternately (24.80 measured)
     - 24.90
     - 23.83
   * - 4 x 100GbE, FRAME_ROWS 64, PAD_WORDS 7, FAW offset 40, 7 in every cycle (24.88 measured)
     - 24.90
     - 23.83
   * - Worst in the operating range
     - 24.90
     - 23.83
   * - Largest PAD_WORDS within the limit, 4 x 100GbE, 7 in every cycle
     - 3
     - 10

Outside the range the payload arrives too slowly for the limit. The wait is then set by a client word that
spans a frame end. It holds S payload words, 32 in 4 x 100GbE and 8 in the other modes. Between its first and
last payload word lie the other S - 1 payload words and the removed words among them, which are the FAW and
overhead of the next frame, at most one stuff word and the PAD_WORDS pad words. The aligner then waits at most
15 words for the rest of the aligned row and the next line row. With all eight columns carrying payload, the
wait is therefore at most d = S + 17 + PAD_WORDS line words.

In OTUC with c = OTUC_COLUMNS below 8, only columns 0 to c - 1 carry payload, so the client word is counted in
rows. Of the payload slots from its first word to its last, m = min(c, 2) + c x floor(PAD_WORDS / 8) +
max(0, (PAD_WORDS mod 8) + c - 8) are lost to the FAW, the overhead and the pad. The 8 + m slots end at most
ceil((7 + m) / c) rows after the row of the first word, so the wait is at most d = 8 x ceil((7 + m) / c) + 15
line words.

A wait of d line words lasts at most n line cycles, where n = floor(d / 8) with 8 words in every cycle,
n = floor((d + 12) / 7) with 7 words in every cycle, and n = floor((2d + 28) / 15) at the nominal ratio. The
constants allow for a first word at the end of its cycle and for the short last cycle of the frame. The
latency outside the range is therefore at most 14.26 + 1.064 n cycles with ECO 1, and 15.32 + 1.064 n in
release 1.1. The enumeration never exceeds this bound and lies at most two line cycles below it (RFA Latency
Bound, section 6).

At PAD_WORDS 11 in 4 x 100GbE, d = 60, and 7 words in every cycle give n = 10 and 24.90 cycles. With
OTUC_COLUMNS 1 and PAD_WORDS 0, m = 1 and d = 79, and the nominal ratio gives n = 12 and 27.02 cycles. The
enumeration reaches both figures, so the limit of 24 cycles is not met there. Some configurations outside the
range still meet it, such as 400GbE up to PAD_WORDS 35 (RFA Latency Bound, section 4), but the limit is not
specified for any of them.

13 Floorplan and power
======================

13.1 Outline
------------

The outline is a 1.6:1 rectangle with its long side east to west, at 48% starting utilization. It was sized
at RTL freeze from the synthesized netlist, as derived in the following table, and is now held fixed in whole
rows and sites. A later netlist raises the utilization instead of moving the outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells, synthesized
     - 7,457.6 um\ :sup:`2`
   * - SRAMs, 8 x 8.36 um x 33.6 um
     - 2,247.2 um\ :sup:`2`
   * - Core needed at 48%, (7,457.6 + 2,247.2) / 0.48
     - 20,218.3 um\ :sup:`2`
   * - Core at 1.6:1
     - 179.86 um x 112.41 um
   * - Core in whole sites and rows, 3,328 sites of 0.054 um and 416 rows of 0.270 um
     - 179.712 um x 112.320 um
   * - Core area and starting utilization
     - 20,185.3 um\ :sup:`2`, 48.08%
   * - Margin on each side, twelve rows
     - 3.24 um
   * - Die
     - 186.192 um x 118.800 um

The width in sites and the height in rows give an aspect of exactly 1.6. The margin holds the M8 and M9
power ring, which starts 0.8 um from the core and takes two 0.8 um rings with 0.4 um between them, 2.8 um in
all.

Scan flops, tap cells, buffers and the clock tree add area after synthesis. The utilization of cells, taps
and macros over the core at each stage of run 012 is given in the following table, as ``make utilization``
measured it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (um\ :sup:`2`)
     - Utilization
   * - synthesized netlist
     - 7,457.6
     - 48.08%
   * - floorplan, with scan flops and taps
     - 8,235.7
     - 52.51%
   * - placement
     - 8,130.4
     - 51.98%
   * - clock tree
     - 8,818.6
     - 55.39%
   * - routed and final
     - 8,874.4
     - 55.67%

13.2 Macros and logic
---------------------

The eight SRAMs (8.36 um x 33.6 um, pins on one long edge on M4) stand in one row, all in orientation R180,
which turns the pin edge east into the channel that holds the buffer's write and read registers. The row is
centred at 36% of the core height, 40.4 um from the south edge of the core, so the macros span about 23.6 um
to 57.2 um. Each SRAM stands above the ingress pins of its lane, so that the write path of each lane runs
straight north. The lane pitch is 179.712 / 8 = 22.464 um, which leaves 14.1 um between macros. Each macro
carries a 1.08 um keep-out halo (four cell rows), which leaves 11.9 um of each channel for cells and routing.
The line band below the row is then about 22.6 um high and the core band above it about 54.0 um. Line logic fills the band below the row and core logic the band above it, and both
reach the macro pins through the channels. The line band is wider than its roughly 15% share of
the cells needs, because the 521 ingress pins and the word crossbar route there. The cfg logic is placed near
the register port on the west edge. The clock ports sit at mid-height on the west edge with the controllers
and root gates beside them, and the tree trunks run east along the macro row.

13.3 Pins
---------

The pins are placed by edge as listed in the following table. The north and south pins are on M5 (48 nm track
pitch, 3,744 tracks over 179.712 um) and the west pins on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Average pitch
   * - south
     - ``ing_data``, ``ing_valid``, ``ing_sof``, in lane order with lane 0 at the west end
     - 521
     - 0.35 um
   * - north
     - ``egr_data``, ``egr_valid``, ``egr_sof``, ``egr_client``, ``egr_ready``, with bit 0 at the west end
     - 517
     - 0.35 um
   * - west
     - clocks (mid-height), resets, register port, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 152
     - 0.74 um

13.4 Routing and power
----------------------

Signals route on M1 to M7. M8 and M9 carry the power grid, which joins the M1 and M2 rails and the M4 supply
pins of each SRAM, and the supply pins of the block are its M9 stripes. The M9 stripes stand in pairs of
0.8 um at a pitch of one sixteenth of the core width, one pair over each SRAM and one between SRAMs, and an
M8 and M9 ring in the margin ties their ends. Each stripe meets every rail of its supply through a stacked
via from M2 to M9 that is two cuts wide, which leaves M3 open beside it for the cells below. For IR analysis each SRAM draws
2.5 mW, 20 mW in all, added to the cell power of the workload. The limit for static IR drop is 2.5% per rail,
17.5 mV at the 0.70 V typical supply. The block is flat, so the whole limit belongs to this level. The
SRAM has only a typical timing and power view in the kit, so the figures that rest on it are estimates.

13.5 Spare cells
----------------

Spare cells are added with ECO 2, in the same session as its fix, so that later fixes can be made in the metal
layers alone. They stand in clusters of 16 cells, each with its own tie cell, in sites that no cell covers
once the fix's own cells are placed. Every input of a spare is tied to the cluster's TIELO net, every output
is open and the supplies are connected. The spares are placed FIRM and set dont_touch, so that fill and
legalization leave them in place. A cluster n holds the cells ``spare_n_0`` to ``spare_n_15``, the tie cell
``spare_n_tie`` and the net ``spare_n_lo``. Each cell of the mix is at rest with all inputs low, so no cluster
needs a TIEHI cell. A spare is free while its output is open and every input is on its own cluster's tie net.

The mix of one cluster is given in the following table. It follows the functions of the control logic (the
fan-in, up to eight gates deep, of the 769 registers of the boundary tracker, the lane buffers, the clocking
and the register port, 3,301 gates) and of the generated cones of ECO 1 (50 gates, the Gray write pointer) and
ECO 2 (77 gates, the load enable of the 11-bit frame-length register ``u_ingress.penultimate_row``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 16 14 14

   * - Function
     - Cell
     - Per cluster
     - Control logic
     - ECO 1 cone
     - ECO 2 cone
   * - INV
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 345
     - 6
     - 12
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - 1
     - 418
     - 6
     - 1
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - 1
     - 153
     - 4
     - 3
   * - AND2
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - 134
     - 2
     - 4
   * - OR2
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - 31
     - 2
     - 2
   * - AND3
     - ``AND3x1_ASAP7_75t_R``
     - 1
     - 391
     - 0
     - 10
   * - OR3
     - ``OR3x1_ASAP7_75t_R``
     - 1
     - 190
     - 3
     - 1
   * - AO21
     - ``AO21x1_ASAP7_75t_R``
     - 1
     - 117
     - 3
     - 7
   * - AOI21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - 311
     - 0
     - 5
   * - OA21
     - ``OA21x2_ASAP7_75t_R``
     - 1
     - 122
     - 0
     - 3
   * - OAI21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 50
     - 1
     - 3
   * - OA211
     - ``OA211x2_ASAP7_75t_R``
     - 1
     - 284
     - 0
     - 1
   * - OAI22
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 37
     - 7
     - 0
   * - XNOR2
     - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - 61
     - 6
     - 6
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 769 registers
     - 8 registers
     - 11 registers
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
     -
     -
     -

The AND-OR and OR-AND gates serve as the multiplexers of register enables, which is how ECO 2 builds its load
enable. Buffers are left out, because most buffers of the netlist come from repair and two spare inverters can
stand in for one. An XOR2 is built from the XNOR2 and an inverter, and the wider gates of the cones (AND4,
AND5, OA31, AO221) from two spares.

The gates are RVT, the threshold of 90.7% of the 3,301 control gates (4.7% are LVT and 4.6% SLVT). A spare
then has the delay of the control gates it stands in for, it leaks least of the three thresholds while it
waits, and it adds nothing to the SLVT share, whose limit is 25% of the cells. The flop is LVT like every flop
of the block, and the tie cell is the flow's own TIELO cell.

The flop is a non-scan DFFHQNx1 with its ``D`` and ``CLK`` pins tied low, off the clock tree. Using it costs
more than using a gate. Its clock pin becomes a new sink of the tree, wired by hand to a leaf buffer of its
domain, whose insertion delay and skew (section 14) must then be timed again. It is on no scan chain, so its
state can be neither loaded nor observed in test, and the floorplan check takes every ``spare_*`` flop as a
plain flop.

Every register of the block, scan or not, must lie within 20 um Manhattan of every cell of at least one
complete cluster. The clusters stand on a staggered grid from edge to edge of the core, with rows a apart and
clusters b apart in a row, alternate rows offset by b/2, so that no point lies farther than (a + b/2) / 2 from
a cluster centre. Nine rows and six columns give a = 112.32 / 8 = 14.04 um and b = 179.712 / 5 = 35.94 um,
which is 16.0 um and leaves 4 um for the spread of a cluster and its shift to free sites.

Fixes are likeliest in the boundary tracker and the register port, so the other half of the grid is added over
the area of the tracker's registers and over that of the register port's registers. The widest cell of a
cluster, the flop, goes to the free place nearest its grid point within 10 um, and the other cells within 4 um
of the flop. Each spare keeps one free site from every other cell, although the flow pads cells by none, so
that a later change reaches its pins without crowding the pin access of its neighbours. No spare enters a
macro halo (1.08 um) or a placement blockage. Where free sites are scarce, as in the capture band along the
south edge, a cluster can sit well off its grid point, and a further cluster then goes to the register
farthest from every cluster until none is farther than 20 um. A cluster that cannot be placed whole stops the
ECO.

The figures of ECO 2's build (run 014), as ``scripts/spare_map.tcl`` and the insertion's log report them, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Clusters: grid, denser group, added at far registers
     - 56: 50, 3, 3
   * - Spare cells and tie cells
     - 896 and 56
   * - Area of one cluster with its tie cell
     - 1.79 um\ :sup:`2`
   * - Spare area, share of the standard-cell area (8,879.8 um\ :sup:`2`, taps and fill excluded)
     - 100.4 um\ :sup:`2`, 1.13%
   * - Worst register to the farthest cell of its nearest complete cluster (10,360 registers)
     - 19.74 um
   * - Clusters with a centre within 20 um, mean over the registers of the tracker, the register port and
       the block
     - 2.9, 2.5, 1.8

14 Clock insertion and skew
===========================

``clk_line`` and ``clk_core`` must each meet an insertion delay of at most 350 ps from the port and a skew of
at most 80 ps, over every register and macro clock pin, at the slow and fast corners.

The clock path from a fast clock port to the tree holds three cells (pulse gate, controller mux and root
gate), about 156 ps at the slow corner in RVT. The farthest register is 180 + 112 / 2 = 236 um from the clock
port at mid-height on the west edge. An RVT tree over that distance takes an estimated 235 to 353 ps, which
with the 156 ps of the cells exceeds 350 ps. The controllers, root gates and tree are therefore built in SLVT
or LVT (under 2% of the cells, far inside the limit of 25% SLVT), and the trunks run on M7 with a non-default
rule. A trial clock tree on the first placed design checks the budget before the outline is fixed.

In run 008 the three cells took about 89 ps at the slow corner with the late derate, on the path from
``clk_core`` through the egress root gate. The insertion and skew that ``make clock-report`` measured on the
final database of run 012 with extracted parasitics are given in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Insertion margin (ps)
   * - ``clk_line``
     - slow
     - 263.1
     - 35.3
     - 86.9
   * - ``clk_line``
     - fast
     - 173.2
     - 27.3
     - 176.8
   * - ``clk_core``
     - slow
     - 288.3
     - 55.2
     - 61.7
   * - ``clk_core``
     - fast
     - 190.3
     - 37.8
     - 159.7

The skew of 80 ps allows 40 ps either side of the mean clock arrival, from which the port budgets count. The
port paths then have the budgets in the following table at the earliest or latest register.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the mean
     - With 40 ps of skew
   * - ``ing_*`` to capture register (1064 - 480 - 32 ps)
     - 552 ps
     - 512 ps
   * - register to ``egr_*`` (1000 - 400 - 30 ps)
     - 570 ps
     - 530 ps
   * - ``egr_ready`` to register (1000 - 450 - 30 ps)
     - 520 ps
     - 480 ps
   * - ``ing_*`` hold (40 ps minimum input delay)
     - 32 ps of hold margin
     - the input path must add 8 ps plus the register hold time

The gate enable registers sit beside their root gates, so a busy term launched at a far leaf loses the tree
delay, up to about 194 ps (350 ps less the 156 ps of the cells), of its cycle. The busy terms are therefore
taken from registers with little logic after them.

15 Scan
=======

Scan flops (``SDFH``) have no reset pin, so every register outside the reset synchronizers uses a synchronous
reset, and every register outside the exceptions below is a scan flop. Each chain stays within one domain and
holds at most 450 flops, and no chain ends on the first stage of a synchronizer. The block has 32 scan ports.
The flow stitches chains 0 to 30 by location on the global placement, once the pins are placed, and puts a
buffer at each end of every chain, as at every other port. Chain 31 is the controller configuration chain, which the RTL
holds, in the order ``scan_in[31]``, bit A, bit B, ``scan_out[31]``. The RTL ties ``scan_out[30:0]`` low and
the flow replaces the ties by the chain ends. ``scan_out[31]`` is held low outside test mode, because the
at-speed bits have no reset.

The flops left out of the chains are the reset synchronizers, the ``scan_en`` synchronizers and window flops
of the controllers, and the two at-speed bits, which form chain 31. The SRAM contents are not
scanned.

In both test modes ``test_mode`` bypasses the reset synchronizers, so each reset port drives its domain reset
directly and is an ordinary input of a pattern. In shift every scan flop takes its ``SI`` input whatever its
reset logic computes. In capture an asserted domain reset makes every register of the domain that has a reset
load its reset value at both pulses, and opens every root gate of the domain (section 10.1), so no fault in
the logic in front of those registers can be seen. The patterns therefore hold the reset ports high through
shift and capture, and a pattern that tests the reset logic changes a reset port only in shift cycles (RFA
Integration Notes, section 6.5). The flops of the reset synchronizers are reset from the port and hold 1
while it is high, and the bypass keeps them off the domain resets.

Chains 0 to 30 hold at most 31 x 450 = 13,950 flops. A domain of n flops needs n / 450 chains rounded up, and
the sum over the three domains must not exceed 31. The flow uses all 31 ports and shares them out so that the
chains are of nearly equal length. Each chain is ordered in bands from south to north with an even number of
passes, so that it starts and ends on the west edge where the scan ports are. The chains are given in the
following table. Every flop of the ASAP7 scan library has only an inverted output, so a chain of odd length
inverts the shifted data.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length
     - Clock branch
   * - 0 to 5
     - line
     - 360 each
     - line root gate
   * - 6
     - line
     - 323
     - free branch and lane gates 0 to 2
   * - 7
     - line
     - 320
     - lane gates 3 to 7
   * - 8 to 24
     - core
     - 332 (chain 16: 333)
     - core pipe gate
   * - 25 to 29
     - core
     - 346 or 347
     - core egress gate (chain 29 also the free branch)
   * - 30
     - cfg
     - 161 (163 from release 1.4)
     - cfg gate and free branch
   * - 31
     - controller configuration
     - 2
     - ``tck_scan``

In all, the line domain has 8 chains and 2,803 flops, the core domain 22 chains and 7,378 flops and the cfg
domain one chain of 161 flops. A load takes 360 cycles of ``tck_scan``, 3.6 us at 100 MHz. The loading of
chain 31 and the capture sequence are given in the RFA Integration Notes, section 6.

A register that an ECO adds is built as the scan flop of its drive and threshold. It takes the clock leaf of
the nearest scan flop of its clock in the patched netlist and joins that flop's chain just ahead of it, on the
same ``SE`` net, so that its shift path runs between two sinks of one leaf. ECO 3 adds two cfg registers
(``u_regs.core_map_in_flight`` ahead of ``u_regs.u_core_status.index_held[0]``, and
``u_regs.u_line_config.config_copy[20]`` ahead of ``config_copy[18]``), so chain 30 holds 163 flops from
release 1.4 and still inverts. The ECO writes the chain list of its database again.

A shift acts differently on the RTL and on the stitched netlist, because the RTL holds no chains. What the
ports show after a load is given in the following table, for a chain c of L flops.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - RTL and synthesized netlist
     - Stitched netlist
   * - ``scan_out[30:0]``
     - low
     - ``scan_out[c]`` repeats ``scan_in[c]`` after L shifts, inverted when L is odd
   * - ``scan_out[31]``
     - bit B while ``test_mode`` is high, low outside test mode
     - the same
   * - ``egr_*``, ``cfg_rdata``, ``cfg_ack``
     - the registers behind them take each shift edge as a functional clock edge, with every root gate held
       open by ``scan_en``, and follow their functional logic
     - the scan flops behind them shift, so the ports change with the chain data at each shift edge

A capture after a shift therefore starts from the functional state in the RTL and from the loaded state in
the netlist, which a test at the ports cannot know without the chain order. The scan run of the testbench
loads every chain with 500 shifts before power-up, which sets bits A and B and shows each chain length at
``scan_out``. It then runs traffic, stalls the egress and raises and lowers ``scan_en`` without a shift, so
the capture that it counts at the egress starts from the same state in the RTL and in every netlist, and each
of the two ``clk_core`` pulses moves the held words one place.

16 Verification
===============

The self-checking testbench is written from this specification and the RFA Interface, and checks each
transferred client word against the reference model. It has the twelve runs listed in the following table,
each of which ends with a pass or fail line. Sign-off runs them on the RTL and on the netlists. In every run,
from ECO 3 on, the egress ports must be low from the first ``clk_core`` edge of a core reset and the
register port from the first ``clk_cfg`` edge of a cfg reset, power-up included, and after a frame-map change
or a cfg or core reset a new stream must start at a frame that began after it. The RTL runs start every
register at zero, and the netlist runs of sign-off from random values.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - workload
     - sustained 400GbE at the nominal ratio with the default frame map, measuring the client throughput
       (``FIGURE client_gbps``) and the latency (``FIGURE latency_cycles``), and giving the activity for power,
       followed by a line-down interval in which the gates must close with partial words retained
   * - 4 x 100GbE
     - sustained 4 x 100GbE with the client stagger, ``egr_client`` order, throughput without overflow and
       latency per client. With ECO 1 the run also measures the latency at FRAME_ROWS 77 (PAD_WORDS 7, FAW
       offset 40, nominal ratio), at FRAME_ROWS 64 with 7 words in every cycle, and at the worst point of the
       operating range (FRAME_ROWS 64, PAD_WORDS 10, FAW offset 63, 7 words in every cycle, section 12.3),
       each in a steady window and over eight start phases
   * - OTUC
     - OTUC mode at several OTUC_COLUMNS values, with latency
   * - back-pressure
     - random and long ``egr_ready`` low, no word lost, repeated or changed while presented, skid assertion.
       With ECO 3 the run also changes CONTROL both ways, PAD_WORDS 7 to 3 and back, and FRAME_ROWS 64 to 128
       (RFA Design Review, E7) with a backlog of about 120 rows behind a low ``egr_ready``
   * - overflow
     - ``egr_ready`` held low long enough to overflow mid-frame, only whole frames delivered, DROPPED_ROWS,
       the overflow flag and recovery
   * - line reset
     - ``rst_line_n`` alone in mid-traffic as a half-cycle pulse and as a long pulse, with the gates closed
       during line loss, with a non-default configuration, and an access at every port in the first cycle
       after the reset ends
   * - core reset
     - the same for ``rst_core_n``. With ECO 3 also a reset 0.3 ns after a ``clk_core`` edge with 4 x 100GbE
       drained, ``egr_client`` at 3 and the egress gate closed
   * - cfg reset
     - the same for ``rst_cfg_n``, including the resend of the defaults to both domains with their gates
       closed. With ECO 3 also a reset 1 ns after a ``clk_cfg`` edge with the port idle after a VERSION read,
       and resets under traffic at several rows of the frame in OTUC (FRAME_ROWS 91, PAD_WORDS 7,
       OTUC_COLUMNS 5) and in 4 x 100GbE (FRAME_ROWS 124), where only words formed with the map in force may
       leave until the defaults land
   * - ``ing_sof`` errors
     - disagreeing ``ing_sof``, reload on the third, a run cleared by an agreeing one, an ``ing_sof`` with no
       valid word, 7 and 8 words per cycle across frame ends, and a reload in 4 x 100GbE mode with partial words
       in the gearbox and staging
   * - alignment offsets
     - FAW at bit offsets 0, 100 and 511 and others, out of frame after four misses and reacquisition. With
       ECO 2 the run also changes FRAME_ROWS twice while the line is idle at a frame end (64 to 1040 and 300
       to 128) and once under traffic (1040 to 300), and after each change reads every status register
       against the model, which applies a new length from the line's first frame start after the transfer
   * - registers
     - every register, its access and reset value, COUNTER_CLEAR, pending transfers, status reads with the line
       down and with a domain in reset, and the cases of the RFA Interface, section 6. With ECO 3 also a
       PAD_WORDS change written while the core is held in reset until the line has landed the map, held,
       after which CONFIG_STATUS must clear and the stream resume with the new map
   * - scan controller chain
     - loading bits A and B through chain 31, and one launch and one capture pulse from each controller whose
       bit is set, none from the other. With ECO 3 the line's pulses are also counted through a
       LINE_GATE_HOLD write on ``tck_scan``. With bit A clear it stays pending through a capture held open
       200 ns, and with A set it must land in exactly the second capture, with the window open 30 ns and
       600 ns. Test mode is entered and left there at a low phase of ``clk_cfg`` without the resets of the
       RFA Integration Notes, section 6.5

Besides the testbench, the project runs the checks in the following table with scripts of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Content
   * - scan shift simulation
     - a pattern shifted through every chain of the final netlist and compared at ``scan_out``
   * - four-state reset simulation
     - a short Icarus run, on the RTL (``make reset-sim``) and on a netlist (``make reset-sim-netlist``), in
       which no control output (``cfg_ack``, ``cfg_rdata`` while ``cfg_ack`` is high, ``egr_valid``,
       ``egr_sof``, ``egr_client``, and ``scan_out[31]``, which must be low) is unknown after each reset alone,
       idle with the gates closed and in traffic, with a register read in the first cycle after each reset.
       ``scan_out[30:0]`` carry the chain ends once stitched and are not held.
   * - controller simulation
     - a zero-delay simulation of the RTL and of a netlist that runs the programming sequence of the RFA
       Integration Notes, section 6, cycle by cycle, in which each controller must give one launch and one
       capture pulse per capture and no pulse or glitch when ``scan_en`` switches (``make controller-sim``,
       and ``make controller-sim-eco3`` on ECO 3's RTL and netlist). Every pattern loads every chain in full,
       so no unknown datapath value of the four-state netlist reaches the gate enable registers. The reset
       hold counters and root gate enables, loaded with values other than their reset values, must keep
       their computed values through the capture with the reset ports held high. The sequence of releases
       1.1 to 1.3, with the reset ports held low, must fail this (``make controller-sim-resets-low``).
   * - status snapshot crossing
     - a zero-delay simulation of ``rfa_status_link`` with its synchronizers (``make status-link-sim``), in
       which a core reset is swept over a status read (27,840 cases of start, width, flag delay and clock
       phase). The snapshot word must not change from the fast acknowledge to the fall of the request, nor
       within 1.0 ns of a capturing ``clk_cfg`` edge, and a read answers the snapshot of its request or 0.
       Release 1.3's link must fail it (``make status-link-sim-release13``).
   * - frame-start length load
     - a proof in SymbiYosys (``make frame-length-proof``) that ECO 3's tracker without the frame-start
       length load holds the same state and drives the same outputs as with it, in functional mode with at
       least seven ``clk_line`` and seven ``clk_core`` rises per ``clk_cfg`` period. Every register starts at
       zero and every other input, the resets included, is free. The register part (PDR, unbounded) shows
       that a line configuration word that lands after another unheld one carries the same FRAME_ROWS. The
       tracker part (k-induction, depth 4) compares the two trackers under that property. An undecided proof
       fails the target
   * - frame-map order
     - a simulation of the block with a record of the frame length under which each buffer row was written,
       checked when the core reads the row, over map changes, resets of each domain at each stage of a
       change and random mixes of writes, resets and back-pressure (``make map-order-sim``). Release 1.3
       (``make map-order-sim-release13``) and a release of the line's hold by a core toggle
       (``make map-order-sim-toggle``) must fail it.
   * - measured figures
     - clock insertion and skew of ``clk_line`` and ``clk_core`` at the slow and fast corners, line-down power
       against full load, the SLVT share of cells, and the utilization
   * - floorplan and scan targets
     - a CI check of the placed design against utilization, keep-outs, pin edges, macro orientation, chains and
       routing layers
   * - hand-off constraints
     - each hand-off SDC read once in plain OpenSTA with the hand-off netlist and SPEF, with its worst slack
       and its worst slack at every port held to the sign-off run within 0.5 ps (``make handoff-sdc-check``)

Sign-off draws mutants of the RTL and requires the testbench to catch 26 of 30 over all modules and 14 of 20
in control logic. The runs of release 1.1 and of ECO 1 in run 013, and of ECO 2 in run 014, each caught 28
and 16, with the same survivors. ECO 3's mutants are drawn from the patched copy. Its bench caught 26 and 15
of them in runs 015 and 016, and 27 and 16 in run 017, after two tests were added for the line controller's
pulse start held at 1 and for the core's map transfer gated by the inverted busy of the line's transfer
(``make eco3-bench-mutants`` requires the bench to fail on each). The survivors, and the reason that the
bench does not see them, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Reason
   * - cfg root gate enable, or its reset-count term, held at 1 (three mutants)
     - The cfg gate never closes. No register behind it changes on the extra edges, and the only effect at the
       ports is that the first access after idle is acknowledged one ``clk_cfg`` cycle sooner, which the RFA
       Interface leaves free. Only idle cfg power shows it.
   * - reset value of one bit of the ingress crossbar enable inverted
     - After a line reset one stale word is written into row 0 of buffer 3. The flush returns both pointers to 0
       and the writer rewrites the whole of row 0 before the reader may read it.
   * - busy term of the line configuration link ignores the acknowledge
     - The cfg gate can close during the tail of an acknowledge, when no register behind it needs an edge. A
       later transfer starts at most one ``clk_cfg`` cycle later, and the transfer time is not specified.
   * - ``held_sof`` also written on idle pipe edges in 4 x 100GbE mode
     - ``gb_sof`` is 0 whenever ``gb_valid`` is 0, so the extra write clears the flag only at block position
       0, where the next valid block overwrites it before any client word uses it. The change is equivalent at
       the ports, but the tool's proof did not finish within its time.
   * - ``segment_a`` held at 0 in the tracker's frame-length load, which leaves only the load at a restart
       (ECO 3's run)
     - From ECO 3 on, a new frame length lands with ``config_valid`` low, so the tracker loses lock and takes
       the length at its next load from ``ing_sof``. The wrap and origin loads then only load the value in
       force.
       ``make frame-length-proof`` proves this in functional mode at the specified clock rates. Outside them
       the proof's register part fails. With the line clock slow against ``clk_cfg``, as in test mode, a cfg
       reset can meet a line request part way across. The line then lands the aborted word late, cfg takes
       that acknowledge for its next word, which is held, and a later release word can change FRAME_ROWS
       under a locked tracker. No bench test reaches this, since it needs test mode to be left without the
       resets of the RFA Integration Notes, section 6.5.
