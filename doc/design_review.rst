=================
RFA Design Review
=================

The plan of the block was reviewed before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
hazards of the design. Each fault was shown with a failing case and fixed in the plan. R1 to R10 come from the
first review of the plan and S1 to S4 from a second reading of it. The fixes are part of the RFA
Specification. The last column names the testbench runs (by their ``+test`` name) and the make targets of
the checks in the RFA Specification, section 16, that exercise each case. The faults are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With a frame of 803 words (not a whole number of rows) at 7 words per cycle, the last cycle of a frame
       completes two rows. The Gray write pointer steps from 2 to 4, changing two bits, so the core can sample
       5 and read a row that is not yet written. A reload that padded the partial row would do the same.
     - high
     - The frame length is set in rows (FRAME_ROWS) with no padding, so at most one row completes per line
       cycle. A reload discards the partial row.
     - RTL assertion that the write pointer moves by 0 or 1 per line cycle, active in every run, with
       ``sof_errors`` giving 7 and 8 words per cycle across frame ends and an early ``ing_sof``
   * - R2
     - The tail padding of a partial row, after a bit rotate of 100, starts inside a 64-bit column (28 data
       bits and 36 pad bits), so a keep mask of whole columns keeps pad or drops data in every frame.
     - high
     - Frames are whole rows that follow one another without a gap. The FAW, overhead, stuff and pad are whole
       64-bit words of the aligned frame.
     - ``offsets``, with the FAW at bit offsets 0, 100 and 511
   * - R3
     - In 4 x 100GbE mode every gearbox word carries one block for each client, so the four staging words
       complete together and three wait for the egress. The pipeline stalls to 4 words in 7 cycles
       (293 Gb/s against 425 Gb/s) and the buffers overflow steadily.
     - high
     - Client k starts its words k blocks after client 0, so one client word completes per gearbox word.
     - ``quad100``, measuring the throughput of each client and reading the overflow flag
   * - R4
     - The latency budget left out the wait for the next row (about 1.2 cycles), counted the staging fill as 3
       cycles instead of 3.6, and left out an egress queue of 3 cycles. The 4 x 100GbE figure was 24.3 to 27
       cycles against 24.
     - high
     - Budget recounted to 16.7 and 20.3 cycles. The SRAM outputs feed the first rotate stage, the keep mask is
       formed in the first gearbox stage, and the staggered clients remove the queue.
     - worst latency per client in ``workload``, ``quad100`` and ``otuc``, against 24 cycles
   * - R5
     - Synchronous resets need clock edges, but the root gates opened only on traffic or ``cfg_req``. A cfg
       reset with ``cfg_req`` low left the registers at their power-up values (``cfg_ack`` unknown in a
       four-state run), a line reset during line loss left the tracker uncleared, and status reads during line
       loss were never acknowledged.
     - high
     - Each gate is held open while its domain is in reset and for four cycles after, the fast gates while a
       register request to them is pending, and the cfg gate while ``cfg_req`` or ``cfg_ack`` is high. The
       enable terms are registered on the free branch.
     - ``line_reset``, ``core_reset`` and ``cfg_reset`` with the gates closed, ``registers`` with status
       reads after the line has been down past the hold time, ``make reset-sim``
   * - R6
     - A one-cycle core reset in mid-traffic clears the read pointer while the write pointer is at 61. The core
       reads stale rows 0 to 2 and then sees 253 rows available. A line reset drops the Gray pointer from 60 to
       0 in one edge. A cfg reset after two configuration writes makes no toggle edge, so the fast domains keep
       the old frame length while the registers read the defaults.
     - high
     - A reset of either fast domain flushes the buffers at both ends before either pointer moves, and holds
       ``egr_valid`` low. Configuration crosses by a level request and acknowledge, and the defaults are sent
       after a cfg reset.
     - ``line_reset``, ``core_reset`` and ``cfg_reset`` in mid-traffic, with an access at every port in the
       first cycle after the reset ends
   * - R7
     - The cfg clock mux followed ``scan_en`` while ``clk_cfg`` ran. A fall of ``scan_en`` in a high phase of
       ``clk_cfg`` cut a partial pulse, and a capture window held one or two ``clk_cfg`` edges depending on
       phase.
     - medium
     - The cfg domain runs on ``tck_scan`` in both test modes, and its mux selects on ``test_mode`` alone.
     - ``make controller-sim`` (the programming sequence of the RFA Integration Notes, section 6, on the RTL
       and the netlist), capture-mode constraints that time cfg on ``tck_scan``
   * - R8
     - Holding ``egr_ready`` low for 300 ns overflows the buffers and drops about 124 rows mid-frame. The core
       then takes row 324 for row 200, so the keep masks and the client calendar are wrong until the next
       frame.
     - medium
     - After a dropped row the writer drops up to the next frame start and tags the first row after the gap.
       The core ends the cut frame, discards partial words and keeps checking the alignment.
     - ``overflow``, which checks that only whole frames leave and that alignment recovers
   * - R9
     - At the slow corner an RVT controller mux, pulse gate and root gate take about 156 ps, and a tree over the
       236 um from the west clock port to the far corner takes 235 to 353 ps, against 350 ps in all. The core
       gate enable, launched at far leaves and captured at the root gate, also fails once insertion nears
       450 ps.
     - high
     - Controllers, gates and tree in SLVT or LVT, trunks on M7 with a non-default rule, enables registered
       beside the root gates, and a trial clock tree on the first placed design before the outline is fixed.
     - ``make clock-report`` at the slow and fast corners, on the trial tree (run 002) and on every routed
       run
   * - R10
     - With the 8-bit popcount inside it, the tracker loop takes about 1,157 ps at the slow corner (popcount
       300 ps, three-operand add 442 ps, wrap select 115 ps) against a period of 1,064 ps.
     - medium
     - The valid count and the lane ranks are registered one stage ahead of the tracker, whose loop holds only
       the add, the wrap and the select.
     - placed timing at the slow corner with scan flops, gates, OCV and uncertainty, and sign-off setup in
       every mode (run 008)
   * - S1
     - In 4 x 100GbE mode and in frame, the line drops briefly and the decoder restarts with ``ing_sof`` at a
       non-zero position. The third disagreement reloads the position and cuts the frame. Only two false frame
       starts were written, so the aligner stays in frame, and with no gap tag the partial gearbox and staging
       words stay. With two words left in the gearbox, the first block of the new frame lands in slot 1, and
       the data of client 0 goes to client 1 from then on with no error status.
     - high
     - The first row written after every reload carries the gap tag, so the core discards partial words,
       restarts the client calendar and keeps checking the alignment, as after an overflow.
     - ``sof_errors``, with a reload in 4 x 100GbE mode while partial words are held in the gearbox and the
       staging
   * - S2
     - The write pointer is at 57 and ``rst_core_n`` alone pulses for half a cycle. If each side waits for the
       in-reset flag of the other to rise and fall, the core waits for ever. If only the side that was not
       reset waits, the core leaves reset at 2 ns and reads with the old pointer, while the line clears its
       pointer at about 3.2 ns. The pointers end at 0 and 1, and the reader runs ahead of the writer.
     - high
     - A four-phase flush handshake in each direction. The side that was reset holds its request until the
       partner acknowledges a zeroed pointer, and neither pointer moves until request and acknowledge are both
       low.
     - ``core_reset`` with a half-cycle pulse and ``line_reset`` with a 3.1 ns pulse, both in mid-traffic
   * - S3
     - Software has set 4 x 100GbE mode. ``rst_core_n`` alone returns the core copy of the mode to the default
       while the register still reads 4 x 100GbE, and nothing sends it again, so traffic resumes in the wrong
       mode. A line reset loses FRAME_ROWS the same way. With the line down and the fast gates closed, a cfg
       reset alone leaves the gated configuration registers without a clock, so they keep the old values.
     - high
     - After a reset of any domain the configuration is sent again by the acknowledged handshake, with the
       root gate of the destination held open and its traffic off until the transfer lands.
     - ``line_reset``, ``core_reset`` and ``cfg_reset`` with a non-default configuration, in mid-traffic and
       with the gates closed during line loss
   * - S4
     - After line loss the aligner keeps the last row while it waits for the next one, and partial words stay
       in the gearbox and the staging. If these words open the core gate, it stays open for the whole outage,
       with about 35,000 of the 48,000 estimated cells clocked at 1 GHz, and line-down power cannot meet 15% of
       full load. A test that starts idle from reset shows the gate closed and misses this.
     - high
     - The busy terms cover only stages that advance without new input or wait for ``egr_ready``. Retained
       partial words keep their state with the clock stopped, because a new row opens the gate first.
     - line-down interval of ``workload`` with partial words retained, and ``make idle-power``

ECO 1
=====

ECO 1 loads the Gray copy of the write pointer from the pointer's next value (RFA Specification, section
4.1), which removes one line cycle of latency. The change, its RTL patch and the changed sections of the
specification were reviewed the same way, against seven cases: the order of pointer, row data and row tags
across the crossing at the worst synchronizer phase; a flush from each side in mid-traffic, with a row
completing at the reset edge; line loss in mid-frame with the line gate closing; a cfg reset and an access in
the first cycle after each reset; scan shift and the capture pulses; the timing of the new cone at the slow
corner; and the latency saved. A simulation of the ingress, buffers and clocking with a word count in every
line word (604,831 rows read, 694 line resets, 573 of them with ``row_done`` high at the reset edge, and 645
core resets) found no stale or partial row, no Gray step of more than one bit under a running reader and no
restart with unequal pointers. All seven cases hold in the RTL. The faults found are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - In a fresh clone, ``make eco1-src`` stops because the testbench patch that ``flow/eco1.mk`` applies is
       not in the repository, so CI and ``make signoff`` both fail.
     - high
     - The patch is committed with the make file that applies it.
     - ``make ci`` on a clean clone, which runs the ECO's bench
   * - E2
     - Three new bench runs for the latency maps give the ECO's bench 15 runs, and sign-off's design check
       allows twelve, so the ECO's bench fails although every run passes.
     - medium
     - The three maps are measured inside the ``quad100`` run, which prints one latency figure, the worst of
       all four.
     - ``make eco1-bench``, design and bench checks
   * - E3
     - The release's pointer logic checked itself: a row whose last write the gated line branch missed, or a
       flush acknowledged with a non-zero write pointer, showed as a Gray step of two bits. After ECO 1 the
       Gray copy steps from the next value on the free branch, so with the activity term and the hold
       counter both weakened the reader takes 13 stale rows, and with a flush that leaves the pointer alone it
       takes stale rows after the restart, while the patched assertion stays silent.
     - low
     - Two assertions in the patch: outside a flush the Gray copy equals the pointer, and the flush is
       acknowledged only with the pointer at 0. The specification, section 11, states that the line gate must
       pass every edge of a row write.
     - Both assertions in every run of the ECO's bench, and ``tests/cases/eco1_line_gate_misses_row.patch``,
       under which the first assertion fails
   * - E4
     - Found while the ECO's bench was written, outside the change: FRAME_ROWS is written while the line is
       idle at a frame end. The tracker loads a new length only when its position wraps, at a load or at a
       reload, so it keeps the old length for the next frame, where the specification, section 3, and the RFA
       Interface apply the new value from the next frame start. In a scratch run of the bench each such change
       gave three SOF_ERRORS, a reload and a gap row that the model did not expect.
     - low
     - None in ECO 1, which leaves the tracker as released. ECO 2 loads the length at every frame start
       (section ECO 2 below).
     - The ``offsets`` run of ECO 2's bench, which reads every status register after two such changes and
       fails on ECO 1 with three SOF_ERRORS, a reload and a gap row for each

ECO 2
=====

ECO 2 loads the frame length at every frame start, including the first words after a frame that ended on a
row boundary (RFA Specification, section 3), and adds spare cells (section 13.5). The RTL patch and the
changed sections of the specification were reviewed the same way, against the cases of the following list:
a FRAME_ROWS change landing while the line is idle at a frame end, mid-frame, in the wrap cycle, during a
reload and during the three-disagreement count; a write of the value already held; two writes within one
frame; a value below 64; a line loss; a flush and a reset of each domain with a change still in transfer;
an access in the first cycle after each reset; and the timing of the new cone at the slow corner. A
scratch simulation of the ingress alone, not kept in the repository, which checks every row written against
the decoder's frames, passed the E4 cases on the ECO 2 copy and failed them on the ECO 1 copy (up to 41 bad
rows and two SOF_ERRORS). The
resets and the first access after each were worked through the RTL by reading only. The new term is one
gate on the enable of the frame-length register and adds no gate to the add, wrap and select of the
position loop. The loop registers' outputs carry more load, which cost 7.5 ps of slack on the synthesized
netlist at SS (550.7 ps left, without wires). Every case holds in the RTL. The faults found are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E5
     - ``flow/eco2.mk`` applies ``eco/eco2_tb.patch``, which was not yet in the tree, so ``make eco2-src``,
       the ECO's bench in CI and ``make signoff`` all stop (as in E1).
     - high
     - The patch is committed with the make file that applies it.
     - ``make ci`` on a clean clone, which runs ECO 2's bench
   * - E6
     - No test covered E4, and this table still listed it as a miss.
     - low
     - ``eco/eco2_tb.patch`` adds two changes at an idle frame end and one under traffic to the ``offsets``
       run, each followed by a read of every status register against the model. The model now applies a
       new length from the first frame start after the transfer.
     - ``make eco2-bench``; the same run fails on the ECO 1 copy with nine errors
   * - E7
     - Found while the core and line sides were checked against each other, outside the change, by hand and
       not simulated: in 400GbE mode FRAME_ROWS goes from 64 to 128 while 127 rows stand in the buffers
       after ``egr_ready`` was held low. The core's transfer lands first and restarts the core, which then
       reads the backlog of 64-row frames with the 128-row map, finds and confirms the FAW 64 rows apart,
       and delivers the seven pad words of one old frame as payload. No counter shows it.
     - medium
     - None in ECO 2, since removing it needs a change in both fast domains. ECO 3 orders the frame-map
       change: the line takes the map first and holds its rows, the core's landing flushes the buffers, and
       cfg then releases the line (RFA Specification, section 6).
     - ``make map-order-sim``, which fails on release 1.3 with rows read under another map
       (``make map-order-sim-release13``). ECO 3's bench makes the change with a backlog in the
       ``backpressure`` run, where release 1.3 fails only through the gap row of the flush: there the core
       confirms alignment only at the third tagged frame start after its restart, and 127 rows of 64-row
       frames hold two, so no word of an old frame left at the ports

ECO 3
=====

ECO 3 opens each root clock gate and, outside test mode, each pulse gate directly while the domain reset is
asserted, keeps the frame map of the fast domains' copies through a cfg reset, takes the fast-domain reset
off the fast side of the status links, orders frame-map changes line first with a held line and a core
flush, and changes the test sequence and the capture constraints (RFA Specification, sections 2.2, 6, 10,
11 and 15, and RFA Integration Notes, sections 4 and 6). The RTL patch was reviewed the same way, against
these cases: a map change under traffic and with a backlog; two map writes in quick succession; a map write
behind a gate-hold or counter-clear transfer; each reset at each stage of a map change; two resets of any
pair of domains; a cfg reset mid-traffic; a counter clear with a map change; a status read during each fast
reset; power-up with random register values; test mode with the reset ports held high; closed root gates;
and deadlock of the transfer order. A scratch simulation of the block with a shadow of each buffer row's
frame length, run in Verilator with random power-up values and in Icarus, worked them, together with 7,000
random mixes of writes, resets and back-pressure. Test mode, clock gating and synchronizer skew were worked
by reading only. The faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E8
     - The line's hold was first released by a toggle that the core flipped at each map landing. A second
       core reset within the first core cycle after a map landing cleared the toggle's flip, and the resend
       after that reset landed without a restart, so the line stayed held with nothing pending in
       CONFIG_STATUS. In a sweep of the window 32 of 990 runs failed this way.
     - high
     - cfg releases the line: when a core map transfer completes it sends the line a word without the hold
       mark. The toggle and its crossing are gone.
     - ``make map-order-sim``; ``make map-order-sim-toggle`` fails on the toggle release
   * - E9
     - With the toggle release, a core reset that cleared a toggle at 1, while a core transfer of the old map
       was still under way, released a line that had just landed a new map held. The core then landed the
       old map after the reset and read 14 rows written under the new map with it.
     - low
     - As for E8.
     - As for E8
   * - E10
     - Found when the first release by cfg ran: the release was skipped when a new core transfer started in
       the cycle in which the map transfer completed. In the bench the line then stayed held after power-up
       and no run acquired, and in the map-order simulation a core reset at the flush stage left the line
       held in 8 of 326 runs.
     - high
     - The release fires on the completion of the map transfer alone.
     - Every run of ECO 3's bench; ``make map-order-sim``
   * - E11
     - Found while E10 was traced: CONFIG_STATUS read 0 for about three cfg cycles between the end of the
       core's map transfer and the line's release, so a host that waits for 0 could go on while the line was
       still held.
     - low
     - The line's pending bit also stays set while a core map transfer is under way.
     - ``make map-order-sim``, which requires CONFIG_STATUS to read 0 only once both copies are valid, and
       failed 69 of 279 runs without the fix. ECO 3's bench passed without it

