=============
RFA Interface
=============

1 Ports
=======

The block has the ports listed in the following table. Budgets count from the mean clock arrival at the
registers. Every input port is driven by ``BUFx4_ASAP7_75t_R`` and every output port carries 10 fF. Bit 0 of a
bus is its least significant bit.

.. list-table::
   :header-rows: 1
   :widths: 13 5 6 9 20 47

   * - Port
     - Dir
     - Width
     - Clock
     - Timing budget
     - Description
   * - ``clk_line``
     - in
     - 1
     -
     -
     - line clock, 939.8 MHz, from the DSP PLL through controller A
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz, from the host-side PLL through controller B
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - register port clock, 125 MHz
   * - ``tck_scan``
     - in
     - 1
     -
     -
     - scan shift clock, 100 MHz, also the clock of chain 31
   * - ``rst_line_n``
     - in
     - 1
     - async
     - asynchronous
     - line domain reset, active low
   * - ``rst_core_n``
     - in
     - 1
     - async
     - asynchronous
     - core domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - asynchronous
     - cfg domain reset, active low
   * - ``ing_data``
     - in
     - 512
     - ``clk_line``
     - input 480 ps max, 40 ps min
     - decoder words, lane i in bits [64i+63:64i]
   * - ``ing_valid``
     - in
     - 8
     - ``clk_line``
     - input 480 ps max, 40 ps min
     - bit i set when lane i carries a word
   * - ``ing_sof``
     - in
     - 1
     - ``clk_line``
     - input 480 ps max, 40 ps min
     - the first valid word of this cycle is word 0 of a DSP frame
   * - ``egr_data``
     - out
     - 512
     - ``clk_core``
     - output 400 ps max, 0 ps min
     - client word
   * - ``egr_valid``
     - out
     - 1
     - ``clk_core``
     - output 400 ps max, 0 ps min
     - a client word is presented
   * - ``egr_sof``
     - out
     - 1
     - ``clk_core``
     - output 400 ps max, 0 ps min
     - the word holds data from the start of a frame
   * - ``egr_client``
     - out
     - 2
     - ``clk_core``
     - output 400 ps max, 0 ps min
     - client index of the word
   * - ``egr_ready``
     - in
     - 1
     - ``clk_core``
     - input 450 ps max, 0 ps min
     - the host takes the presented word
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - input 4.0 ns max, 0 ns min
     - access request, four-phase
   * - ``cfg_we``
     - in
     - 1
     - ``clk_cfg``
     - input 4.0 ns max, 0 ns min
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``clk_cfg``
     - input 4.0 ns max, 0 ns min
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - input 4.0 ns max, 0 ns min
     - write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - output 4.0 ns max, 0 ns min
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - output 4.0 ns max, 0 ns min
     - access acknowledge, four-phase
   * - ``test_mode``
     - in
     - 1
     - ``tck_scan``
     - static
     - 1 in both test modes
   * - ``scan_en``
     - in
     - 1
     - ``tck_scan``
     - static within a mode
     - 1 in shift, switched only while ``tck_scan`` is low
   * - ``scan_in``
     - in
     - 32
     - ``tck_scan``
     - input 4.0 ns max, 0 ns min
     - chain inputs, chain 31 is the controller configuration chain
   * - ``scan_out``
     - out
     - 32
     - ``tck_scan``
     - output 4.0 ns max, 0 ns min
     - chain outputs, bits 30 to 0 tied low in the RTL until the chains are stitched

The parameter ``ALIGN_OFFSETS`` (default 16, legal 16, 32 and 64) sets the search width of the aligner and
changes no port. What each port does while its domain is in reset is given in the RFA Specification,
section 10.4.

2 Ingress
=========

The decoder drives one cycle of up to eight words on every ``clk_line`` edge. The ingress cannot be stalled.
Lane i carries a word when ``ing_valid[i]`` is set, any subset of lanes may be valid, and the valid words of
one cycle follow lane order in the line stream. ``ing_sof`` marks the cycle whose first valid word is word 0
of a frame. Frames must be a whole number of rows of eight words, and FRAME_ROWS must be set to the frame
length in rows. An ``ing_sof`` that disagrees with the frame position is counted, and the third in a row
reloads the position (RFA Specification, section 3). An ``ing_sof`` in a cycle with no valid word is ignored.

3 Egress
========

A word transfers on a ``clk_core`` rising edge at which ``egr_valid`` and ``egr_ready`` are both high. The
rules in the following list hold at the port.

- ``egr_valid``, ``egr_data``, ``egr_sof`` and ``egr_client`` come from registers, and none of them depends
  on ``egr_ready`` in the same cycle. ``egr_valid`` may rise while ``egr_ready`` is low.
- Once ``egr_valid`` is high, the word (data, sof and client) stays on the port until it transfers. The one
  exception is a core reset or a restart of the core pipeline, which withdraws the word, so that
  ``egr_valid`` falls without a transfer.
- Words may transfer on consecutive edges. The host may hold ``egr_ready`` low at any time. Words are then
  held inside the block until the reorder buffers are full, after which whole frames are cut (RFA
  Specification, section 9).
- ``egr_data`` is not defined while ``egr_valid`` is low.

The content of a client word in each mode is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Mode
     - ``egr_data``
     - ``egr_client``
     - ``egr_sof``
   * - 400GbE
     - eight payload words in order, the earliest in bits [63:0]
     - 0
     - the word holds the first payload word of a frame
   * - OTUC
     - as 400GbE, with the OTUC frame map
     - 0
     - as 400GbE
   * - 4 x 100GbE
     - four 128-bit blocks of the client in order, the earliest in bits [127:0]
     - client 0 to 3
     - the word holds a block from the gearbox word that holds the first payload word of a frame

4 Register port
===============

The register port is a four-phase request and acknowledge on ``clk_cfg``. An access runs as follows.

#. The host drives ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``, and raises ``cfg_req``. These
   inputs stay stable while ``cfg_req`` is high.
#. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the value while ``cfg_ack`` is high.
#. The host drops ``cfg_req``.
#. The block drops ``cfg_ack``. The host may raise ``cfg_req`` for the next access once it sees ``cfg_ack``
   low.

The time from ``cfg_req`` to ``cfg_ack`` is not fixed. It is a few ``clk_cfg`` cycles for a register held in
cfg and longer for a status read, which takes a snapshot from a fast domain. While the cfg domain is in reset,
``cfg_ack`` stays low and a request waits.

A write to CONTROL, FRAME_ROWS, PAD_WORDS, OTUC_COLUMNS, LINE_GATE_HOLD, CORE_GATE_HOLD or COUNTER_CLEAR is
acknowledged once the cfg register holds the value. The value then reaches the fast domains by a transfer,
and CONFIG_STATUS shows the transfer pending until it has landed. A change of CONTROL, FRAME_ROWS, PAD_WORDS
or OTUC_COLUMNS restarts the core pipeline when it lands, and a write of the value already held does not.
Reads of the configuration registers return the value as written, even where a smaller or larger value is
used in its place.

A read of 0x010 to 0x014 takes a snapshot of all line status, and a read of 0x020 to 0x024 of all core
status, at one edge of that domain, and answers with the register addressed. A counter returns its value at
the snapshot edge. If the domain is in reset, or its configuration has not yet landed after its reset, the
read answers 0 at once. Writes to read-only and unused addresses are acknowledged and have no effect, and
reads of unused addresses and of unused bits return 0.

5 Register map
==============

5.1 Map
-------

The registers are 32 bits wide at the word addresses listed in the following table. Configuration registers
return to their reset values on a cfg reset. Status registers return to 0 on a reset of the domain that
holds them and on COUNTER_CLEAR, and are not changed by a cfg reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Domain of the value
   * - 0x000
     - VERSION
     - cfg
   * - 0x001
     - CONTROL
     - cfg, sent to core
   * - 0x002
     - FRAME_ROWS
     - cfg, sent to line and core
   * - 0x003
     - PAD_WORDS
     - cfg, sent to core
   * - 0x004
     - OTUC_COLUMNS
     - cfg, sent to core
   * - 0x005
     - LINE_GATE_HOLD
     - cfg, sent to line
   * - 0x006
     - CORE_GATE_HOLD
     - cfg, sent to core
   * - 0x007
     - CONFIG_STATUS
     - cfg
   * - 0x008
     - COUNTER_CLEAR
     - cfg, sent to line and core
   * - 0x010 to 0x014
     - LINE_STATUS, SOF_ERRORS, RELOADS, DROPPED_ROWS, ROWS_WRITTEN
     - line
   * - 0x020 to 0x024
     - CORE_STATUS, OOF_EVENTS, CLIENT_WORDS, DISCARDED_WORDS, GAP_ROWS
     - core
   * - others
     - unused
     -

In the tables below, bits that are not listed are unused. They read 0 and ignore writes.

5.2 Configuration registers
---------------------------

VERSION (0x000) identifies the design, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [31:0]
     - version
     - RO
     - 0x52464101
     - design identification

CONTROL (0x001) selects the client mode, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [1:0]
     - client_mode
     - RW
     - 0
     - 0 for 400GbE, 1 for 4 x 100GbE, 2 for OTUC, 3 is used as 0

FRAME_ROWS (0x002) sets the frame length, as shown in the following table. The line uses a new value from
its next frame start, also when the value lands while the line is idle at a frame end. Releases 1.1 and 1.2
used such a value one frame later (RFA Design Review, E4). Every value lies inside the operating range of the latency limit (RFA Specification,
section 12.3).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [10:0]
     - frame_rows
     - RW
     - 128
     - frame length in rows of eight 64-bit words, values below 64 are used as 64

PAD_WORDS (0x003) sets the number of pad words at the end of each frame, as shown in the following table.
The latency limit is specified for values 0 to 10 (RFA Specification, section 12.3).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [5:0]
     - pad_words
     - RW
     - 7
     - pad words removed from the end of each frame

OTUC_COLUMNS (0x004) sets the payload columns in OTUC mode, as shown in the following table. The latency
limit is specified for 2 to 8 columns and for the values that act as 8 (RFA Specification, section 12.3).

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [3:0]
     - otuc_columns
     - RW
     - 6
     - columns 0 to otuc_columns - 1 carry payload in OTUC mode, 0 and values above 8 are used as 8

LINE_GATE_HOLD (0x005) and CORE_GATE_HOLD (0x006) set how long each fast root gate stays open after its last
activity, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [7:0]
     - gate_hold
     - RW
     - 8
     - hold time in cycles of the domain clock, values below 2 are used as 2

5.3 Transfer registers
----------------------

CONFIG_STATUS (0x007) shows the configuration transfers and the reset state of the fast domains, as shown in
the following table. A write sets the pending bit of each domain to which the register map (section 5.1)
sends the register. A COUNTER_CLEAR write sets the bit of each domain whose clear bit is written 1. A
write that changes the frame map (CONTROL, FRAME_ROWS, PAD_WORDS or OTUC_COLUMNS) sets both bits, since the
map goes to the line before the core (RFA Specification, section 6). The line's bit clears when the line has
landed the map, held, and is set again from the start of the core's transfer until the word that releases
the line has landed, so only both bits clear show that the change is complete.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - line_pending
     - RO
     - 1
     - a configuration transfer to the line has not yet landed
   * - [1]
     - core_pending
     - RO
     - 1
     - a configuration transfer to the core has not yet landed
   * - [2]
     - line_in_reset
     - RO
     - live
     - the line is in reset, or its configuration has not landed since its reset
   * - [3]
     - core_in_reset
     - RO
     - live
     - the core is in reset, or its configuration has not landed since its reset

COUNTER_CLEAR (0x008) clears the counters and sticky bits of a fast domain, as shown in the following table.
The clear acts when its transfer lands, which CONFIG_STATUS shows. A line clear that lands while the line
waits for the core during a frame-map change acts when writing resumes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - clear_line
     - WO
     - reads 0
     - write 1 to clear the line counters and the overflow flag
   * - [1]
     - clear_core
     - WO
     - reads 0
     - write 1 to clear the core counters

5.4 Line status registers
-------------------------

LINE_STATUS (0x010) holds the line flags, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - frame_locked
     - RO
     - 0
     - the tracker has been loaded by an ``ing_sof`` since the last reset, flush or loss of configuration
   * - [1]
     - overflow
     - RO, sticky
     - 0
     - a row could not start because the buffers were full

The line counters are listed in the following table. The 16-bit counters saturate at 0xFFFF and the 32-bit
counter wraps.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 8 8 47

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Counts
   * - 0x011
     - SOF_ERRORS
     - [15:0]
     - RO
     - 0
     - ``ing_sof`` that disagree with the frame position
   * - 0x012
     - RELOADS
     - [15:0]
     - RO
     - 0
     - reloads of the frame position after three disagreeing ``ing_sof``
   * - 0x013
     - DROPPED_ROWS
     - [15:0]
     - RO
     - 0
     - row positions passed while dropping after an overflow; a position counts when its first word is dropped,
       so a row cut short by a reload or by the line stopping counts
   * - 0x014
     - ROWS_WRITTEN
     - [31:0]
     - RO
     - 0
     - rows written into the buffers

5.5 Core status registers
-------------------------

CORE_STATUS (0x020) holds the aligner state, as shown in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - [0]
     - in_frame
     - RO
     - 0
     - the aligner is in frame
   * - [24:16]
     - offset
     - RO
     - 0
     - bit offset X of the FAW found by the last search with a match

The core counters are listed in the following table. The 16-bit counters saturate at 0xFFFF and the 32-bit
counter wraps.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 8 8 47

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Counts
   * - 0x021
     - OOF_EVENTS
     - [15:0]
     - RO
     - 0
     - out-of-frame declarations (four consecutive FAW misses)
   * - 0x022
     - CLIENT_WORDS
     - [31:0]
     - RO
     - 0
     - client words transferred at the egress, counted one core cycle after the transfer
   * - 0x023
     - DISCARDED_WORDS
     - [15:0]
     - RO
     - 0
     - payload words of partial gearbox words discarded at a sync or restart
   * - 0x024
     - GAP_ROWS
     - [15:0]
     - RO
     - 0
     - rows read with the gap tag

6 Requests that meet
====================

Where two requests can meet on one register, counter or port, the outcome is given in the following table.
Where it says that the order is free, either outcome is correct, and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A configuration write while the destination domain is in reset
     - The write is acknowledged once cfg holds the value. The value reaches the domain with the configuration
       sent after its reset, and CONFIG_STATUS shows the transfer pending until then.
   * - A configuration write while a transfer to the same domain is pending
     - The write is acknowledged once cfg holds the value and is carried by the next transfer, which starts
       after the pending one completes. All writes that meet one pending transfer go in the next, with the
       latest value of each register.
   * - COUNTER_CLEAR written more than once for one domain before the next transfer to it starts
     - The writes give one clear.
   * - COUNTER_CLEAR with both bits set
     - Each fast domain clears when its own transfer lands. The two transfers land at unrelated times, and
       their order is free.
   * - A read of CONFIG_STATUS while a transfer lands
     - The read returns the pending bit as it stands at the cfg edge that forms the answer, set or clear. The
       order is free.
   * - A configuration write with the line down and the fast root gates closed
     - The transfer holds the root gate of its destination open until it lands, so it lands as under traffic.
   * - COUNTER_CLEAR and a counting event in the same cycle
     - The clear acts on the first edge of the counting unit after the transfer lands. Events before that edge
       are cleared and events after it are counted. An event on that edge may be counted or lost, and the order
       is free.
   * - COUNTER_CLEAR and a status snapshot of the same domain
     - A snapshot taken on the edge at which the clear acts may hold the old or the cleared values. The order
       is free.
   * - A status read while a counter counts
     - The read returns the value at the snapshot edge. Later events appear in a later read. CLIENT_WORDS
       includes a transfer from the cycle after it.
   * - Two status reads of one domain, one after the other
     - Each read takes its own snapshot, so the two values are not from the same edge.
   * - A status read with the domain in reset, or before its configuration has landed after its reset
     - The read answers 0 at once.
   * - A reset of a fast domain during a status read of that domain
     - The read answers the snapshot or 0. The order is free.
   * - A request while the cfg domain is in reset
     - ``cfg_ack`` stays low, and the request is served after the reset ends.
   * - A cfg reset during an access
     - ``cfg_ack`` falls with the reset. If ``cfg_req`` is still high when the reset ends, the access is served
       again from the start.
   * - An access in the first cycle after a reset ends
     - A cfg access is served. After a reset of a fast domain, a status read of that domain answers 0 until its
       configuration has landed. After a cfg reset, a status read answers the counters, which a cfg reset
       keeps. Ingress words are dropped until the flush and the configuration transfer are complete.
   * - A change of CONTROL, FRAME_ROWS, PAD_WORDS or OTUC_COLUMNS, under traffic or with rows in the buffers
     - The line takes the new map first and then writes no row until the core has it and cfg has released
       the line. Until the core transfer lands, the core goes on reading the buffered rows with the old map.
       When it lands, the core
       pipeline restarts and the buffers are flushed at both ends: partial words and buffered rows are
       discarded, a presented word that has not transferred is withdrawn, and the aligner searches again in
       the frames written after the flush, which the line tracks with the new FRAME_ROWS. No row is read
       with a map other than the one it was written under.
   * - A change of LINE_GATE_HOLD or CORE_GATE_HOLD
     - The new value is used from the next load of the hold counter after the transfer lands, with no restart.
   * - ``egr_ready`` falling with a word presented and more in flight
     - The presented word stays on the port. Words in flight are held in the skid buffer and follow in order,
       and none is lost or repeated.
   * - A core reset or restart with a word presented
     - A word for which ``egr_valid`` and ``egr_ready`` were both high on an edge has transferred. Otherwise the
       word is withdrawn and ``egr_valid`` falls.
   * - ``ing_sof`` in the cycle of a reload
     - The reload is made by that ``ing_sof`` (the third disagreeing one in a row). The first valid word of the
       cycle becomes word 0, the partial row is discarded and the first row written after it carries the gap
       tag. If the writer is dropping after an overflow, the reload is a frame start and ends the drop when a
       row can start.
   * - ``ing_sof`` in a cycle with no valid word
     - Ignored. It neither agrees nor disagrees and leaves a run of disagreements as it was.
   * - An agreeing ``ing_sof`` after one or two disagreeing ones
     - The run of disagreements is cleared, and the position is not reloaded.
   * - ``ing_sof`` while the tracker is unlocked
     - The tracker loads from it, with no error counted.
   * - A row start with the buffers full at a frame start
     - The row is not written, the overflow flag is set and words are dropped up to the next frame start.
   * - Resets of the line and the core together
     - Both flush handshakes run. Traffic resumes when both and both configuration transfers are complete, in
       any order.
   * - A reset of a fast domain while a configuration transfer to it is in progress
     - After the reset the domain receives the whole configuration as cfg holds it when the new transfer
       starts.
