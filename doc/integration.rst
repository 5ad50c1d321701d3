=====================
RFA Integration Notes
=====================

1 Block
=======

The RFA is one flat hardened block in ASAP7 that sits between the oFEC decoder of the DSP and the host PCS.
It takes decoder words on its south edge on ``clk_line``, delivers client words on its north edge on
``clk_core`` and is programmed through a four-phase register port on ``clk_cfg`` on its west edge. It holds
eight ``fakeregfile_128x64`` macros and one clock controller for each fast clock. Its function is given in the
RFA Specification, its ports and registers in the RFA Interface, and its outline in the RFA Specification,
section 13.

2 Clocks
========

The block takes the four clocks in the following table. Their frequencies and uncertainties are given in the
RFA Specification, section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Port
     - Source
     - Use
   * - ``clk_line``
     - DSP PLL
     - line domain through controller A, the clock on which the decoder launches the ingress
   * - ``clk_core``
     - host-side PLL
     - core domain through controller B, the clock on which the host PCS takes the egress
   * - ``clk_cfg``
     - management clock
     - register port
   * - ``tck_scan``
     - tester
     - scan shift in every domain, capture in the cfg domain, and the controller configuration chain

The insertion delay of each fast clock is at most 350 ps from its port (RFA Specification, section 14), and
the chip clock tree must account for it.

3 Pins
======

The ingress pins are on the south edge in the lane order of the decoder, with lane 0 at the west end. The
egress pins are on the north edge with bit 0 at the west end. The clocks and resets are at mid-height on the
west edge, the register port above them and the test ports below them. Signal pins are on M5 on the north and
south edges and on M4 on the west edge. The supply pins (``VDD`` and ``VSS``) are the M9 stripes of the block
grid. The block uses every layer from M1 to M9 over its whole area, so the chip cannot route over it.

4 What the chip must guarantee
==============================

The block relies on the chip for the conditions in the following list.

- ``clk_line``, ``clk_core`` and ``clk_cfg`` keep running during line loss and during and after every reset.
  The resets are synchronous inside the block and act only on clock edges, and configuration transfers and
  status reads need both the cfg clock and the clock of the fast domain.
- The three reset ports are asserted asynchronously, with any width and in any order. Their release is
  synchronized inside the block. Each domain may be reset alone (RFA Specification, section 10).
- In functional mode ``test_mode`` and ``scan_en`` are held low.
- ``tck_scan`` is low whenever ``scan_en`` switches. This keeps both inputs of each controller mux quiet at
  the switch.
- The fall of ``scan_en`` arrives at the pin as one monotonic edge. Each controller launches on the fourth
  PLL edge, counting the first edge that samples the fall as the first, so the fall must reach the scan flops
  within about three PLL cycles (3.0 ns at ``clk_core``) of reaching the controllers. The ``scan_en`` tree
  inside the block is built to meet this.
- ``scan_en`` stays low for at least 10 ns in each capture, so that the capture window (at most seven cycles
  of the slower PLL clock, 7.5 ns) has closed before it rises.
- ``test_mode`` changes only while ``scan_en`` and ``tck_scan`` are low and the three reset ports are low,
  because the cfg mux then switches between two clocks that may both be running. All three domains are reset
  after leaving test mode.
- The decoder sends frames that are a whole number of rows of eight words, and FRAME_ROWS, PAD_WORDS and
  OTUC_COLUMNS are programmed to its frame format before traffic is expected.
- The host keeps ``egr_ready`` high often enough for the buffers not to overflow (RFA Specification,
  section 9).
- The static IR drop of the chip grid up to the M9 pins of the block is budgeted at chip level. It adds to
  the drop inside the block, whose limit is given in the RFA Specification, section 13.4.

5 Hand-off views
================

The Makefile of the repository builds the views in the following table from a clean checkout. ``make
handoff`` writes them from the final database into ``build/handoff``, after the flow has reached GDS.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Content
   * - GDS (``rfa.gds``)
     - layout of the routed block. The kit ships no layout for ``fakeregfile_128x64``, so the macros appear as
       references without layout and must be filled in with the SRAM view of the chip.
   * - LEF (``rfa.lef``)
     - abstract with the outline, the signal pins on M4 and M5, the supply pins on M9 and obstructions on M1
       to M9
   * - Liberty (``rfa_slow.lib``, ``rfa_fast.lib``)
     - timing model of the block in functional mode at the slow and fast corners, each written in a session
       with only its own corner loaded. The ports are taken as ideal, without the SDC's driving cell, so that
       the chip's own drivers are counted once. Arcs through the SRAMs rest on the typical-only model of the
       kit and are estimates.
   * - Netlist (``rfa.v``, ``rfa_pg.v``)
     - Verilog netlist of the routed block with the scan chains stitched and ``ALIGN_OFFSETS`` as built,
       without and with supply pins. The first leaves out tap and filler cells.
   * - SPEF (``rfa.spef``)
     - parasitics of the routed block, from the one RC set of the kit
   * - SDC (``rfa_func.sdc``, ``rfa_shift.sdc``, ``rfa_capture.sdc``)
     - one file for each mode, with clocks, port budgets and crossing exceptions with their reasons. Each
       reads ``rfa_clocks.sdc`` and ``rfa_crossings.sdc`` from its own folder, and the port budgets read the
       mean clock arrival through the helper ``/opt/signoff/sdc.tcl`` of the sign-off installation.

6 Controller programming note
=============================

6.1 Chains
----------

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``, all shifted by ``tck_scan`` while
``scan_en`` is high. Chains 0 to 30 are stitched by the flow, each within one domain and at most 450 flops
long. Chain 31 is the controller configuration chain. It holds two flops, at-speed bit A for controller A
(line) and at-speed bit B for controller B (core), in the order ``scan_in[31]``, A, B, ``scan_out[31]``.
Chain 31 is clocked by ``tck_scan`` in every mode and shifts only while ``scan_en`` is high. The bits have
no effect in functional mode.

6.2 Loading the at-speed bits
-----------------------------

Chain 31 shifts together with the other chains in each load, so only its last two shift cycles matter. The
value on ``scan_in[31]`` at the last shift edge of a load lands in bit A, and the value at the edge before it
lands in bit B. Earlier values on ``scan_in[31]`` are don't-care. During the unload, ``scan_out[31]`` shows
bit B at once and bit A after the first shift edge, and the rest of the chain 31 output is the padding
shifted in.

6.3 Capture sequence
--------------------

A pattern runs as follows.

#. Enter test mode once, as described in section 4, and hold the reset ports as the pattern requires. In test
   mode the reset synchronizers are bypassed, so each reset port acts directly on its domain and can be used
   by the ATPG as an ordinary input that is static during shift and capture.
#. With ``tck_scan`` low, raise ``scan_en`` and shift as many ``tck_scan`` cycles as the longest chain holds,
   with bits A and B last on ``scan_in[31]``.
#. With ``tck_scan`` low, lower ``scan_en``.
#. Each controller whose bit is set gives one launch and one capture pulse of its PLL clock, on the fourth and
   fifth PLL edges, counting the first edge that samples ``scan_en`` low as the first. A controller whose bit
   is clear gives no pulse.
#. For a pattern that captures the cfg domain, give one ``tck_scan`` pulse while ``scan_en`` is low, after
   the PLL pulses.
#. After at least 10 ns with ``scan_en`` low, raise ``scan_en`` with ``tck_scan`` low, and unload while the
   next pattern loads.

A root gate passes the capture pulses only if the enable register beside it was loaded with 1, and a lane
capture gate in the line ingress only if its ``ing_valid`` input is 1 during the capture. The ATPG treats
both as ordinary logic. The SRAMs are not scanned, and their read paths are timed at full rate in capture
mode.

The two PLL clocks have no fixed phase relation. With both bits set, the line and core domains capture in the
same window, and registers that capture data from the other domain (the first stages of the synchronizers and
the core registers fed by SRAM data) must be masked. Patterns with one bit set avoid this, since a domain
whose bit is clear gets no clock and keeps its loaded state.

6.4 What each domain receives
-----------------------------

The clock that each domain receives in each phase of a pattern is given in the following table.

.. list-table::
   :header-rows: 1

   * - Domain
     - Shift
     - Capture, bit set
     - Capture, bit clear
   * - line (bit A)
     - ``tck_scan``
     - one launch and one capture pulse of ``clk_line``
     - none
   * - core (bit B)
     - ``tck_scan``
     - one launch and one capture pulse of ``clk_core``
     - none
   * - cfg
     - ``tck_scan``
     - the ``tck_scan`` pulses that the tester gives
     - the ``tck_scan`` pulses that the tester gives
   * - controller configuration chain
     - ``tck_scan``, shifting
     - ``tck_scan``, holding
     - ``tck_scan``, holding
