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
- In functional mode ``test_mode`` and ``scan_en`` are held low. In test mode the pins follow section 6.
- The fall of ``scan_en`` arrives at the pin as one monotonic edge. The bounds inside the block that depend
  on it are given in section 4.1.
- The decoder sends frames that are a whole number of rows of eight words, and FRAME_ROWS, PAD_WORDS and
  OTUC_COLUMNS are programmed to its frame format before traffic is expected. The latency limit of 24 core
  cycles holds within the operating range of the RFA Specification, section 12.3 (PAD_WORDS 0 to 10 and
  OTUC_COLUMNS 2 to 8, at every FRAME_ROWS value), and a host PCS that counts on it keeps the frame format
  there.
- The host keeps ``egr_ready`` high often enough for the buffers not to overflow (RFA Specification,
  section 9).
- The static IR drop of the chip grid up to the M9 pins of the block is budgeted at chip level. It adds to
  the drop inside the block, whose limit is given in the RFA Specification, section 13.4.

4.1 Fall of scan_en
-------------------

The fall of ``scan_en`` ends the shift and starts the at-speed capture. The first stage of each controller's
``scan_en`` synchronizer takes the fall on some edge E1 of its PLL clock, and the pulse gate passes edges E1+3
(launch) and E1+4 (capture). The fall must therefore reach the ``SE`` pin of every scan flop and clock gate
of a fast domain before the launch edge at that domain's registers. The bound counts from the change at the
pin and takes no credit for the delay to the synchronizer or for the insertion delay behind the controller,
so it is three PLL periods less the setup uncertainty. The cfg domain and chain 31 capture on a ``tck_scan``
pulse, which comes at the start of a tester cycle at the earliest, while the fall is applied up to 4.0 ns
into the cycle before. The bounds are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Loads of ``scan_en``
     - Derivation
     - Bound
   * - line domain
     - 3 x 1064 ps - 32 ps
     - 3160 ps
   * - core domain
     - 3 x 1000 ps - 30 ps
     - 2970 ps
   * - cfg domain and chain 31
     - 10000 ps - 4000 ps - 300 ps
     - 5700 ps
   * - first stage of each controller's synchronizer
     - one PLL period, as every crossing
     - 1064 ps, 1000 ps

The flow's SDC bounds every path from ``scan_en`` by 2.0 ns, below the bounds of the three domains, so the
``scan_en`` tree inside the block is built to meet them. The capture mode of sign-off holds it to all four
(``constraints/rfa_capture_eco3.sdc``), as do the hand-off capture SDCs written from that file. In that mode
the controller muxes are held on their PLL inputs at their select pins, so that ``scan_en`` itself is timed.
The sign-off of releases 1.1 to 1.3 held ``scan_en`` at 0 in capture and did not time it. On the clock-tree
database of the base flow, with parasitics estimated from the placement, the worst slack of these paths at
SS was 2.17 ns in the line domain, 2.02 ns in the core domain, 5.00 ns in the cfg domain and 0.42 ns at the
synchronizers. ECO 3's sign-off runs (runs 015 and 016) timed every such path in capture, and all met. On release 1.4's
hand-off views at SS (``make scan-en-slack``, run 016) the worst slack is 2.07 ns in the line domain, 1.96 ns
in the core domain, 5.04 ns in the cfg domain, and 0.64 ns and 0.45 ns at the line and core synchronizers.

5 Hand-off views
================

5.1 Views
---------

``make handoff`` writes the views in the following table from the final database into ``build/handoff``,
after the flow has reached GDS. The SRAM macro has a typical view only in the kit. Its timing at SS and FF is
that view with a 10% derate, and the IR analysis assumes 2.5 mW per macro, so every figure that rests on it is
an estimate. The last column says what rests on it.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - View
     - File
     - Corner or mode
     - Resting on the typical-only SRAM view
   * - Layout
     - ``rfa.gds``
     - all
     - nothing. The kit ships no layout for ``fakeregfile_128x64``, so the macros are references without
       layout, to be filled in with the chip's SRAM view.
   * - Abstract
     - ``rfa.lef``
     - all
     - nothing. Outline, signal pins on M4 and M5, supply pins on M9, obstructions on M1 to M9.
   * - Placed and routed design
     - ``rfa.def``
     - all
     - nothing
   * - Netlist
     - ``rfa.v``, ``rfa_pg.v``
     - all modes
     - nothing. Scan chains stitched and ``ALIGN_OFFSETS`` as built, without and with supply pins. ``rfa.v``
       leaves out tap and filler cells.
   * - Parasitics
     - ``rfa.spef``
     - every corner (the kit has one RC set)
     - nothing
   * - Timing model
     - ``rfa_slow.lib``, ``rfa_fast.lib``
     - functional mode at SS and at FF
     - nothing, because no path between a port and a register passes an SRAM. The ports are ideal,
       without the SDC's driving cell, so that the chip's own drivers are counted once.
   * - Constraints
     - ``rfa_func_ss.sdc``, ``rfa_func_tt.sdc``, ``rfa_func_ff.sdc``
     - functional mode at SS, TT and FF
     - the slack of paths to and from the SRAMs (estimates)
   * - Constraints
     - ``rfa_shift_ss.sdc``, ``rfa_shift_tt.sdc``, ``rfa_shift_ff.sdc``
     - shift mode at SS, TT and FF
     - the slack of paths to and from the SRAMs (estimates)
   * - Constraints
     - ``rfa_capture_ss.sdc``, ``rfa_capture_tt.sdc``, ``rfa_capture_ff.sdc``
     - capture mode at SS, TT and FF
     - the slack of the SRAM read paths, which run at full rate in capture (estimates)

5.2 Constraints
---------------

Each hand-off SDC is written by ``scripts/handoff_sdc.tcl`` from the mode SDC of the repository, and its
banner names the generator, the mode and the corner. It holds standard SDC only. The port budgets of the RFA
Interface count from the mean clock arrival of the routed tree, which the mode SDCs of the repository take
from the sign-off installation when they are read. The generator loads the final database at one corner,
reads the mode SDC and writes each port delay as a plain number relative to the clock edge. That number is
the budget plus the late arrival at the register nearest the mean for ``-max``, and plus the early arrival
for ``-min``, as the timer itself treats a reference pin. Output delays subtract the arrival in the same way.
The arrival differs by corner (for ``clk_line`` 240.0 ps late at SS, 185.0 ps at TT and 157.0 ps at FF), so
each file holds at its own corner only, with the clocks propagated. Every exception keeps its written reason as a
comment above it.

In shift mode the hand-off SDC holds ``scan_en`` at 1 on every load of its buffer tree except the ``SE``
pins of the twelve root and lane clock gates, where the mode SDC holds the port. The kit's clock gate cells
make their clock arc conditional on ``SE``, and with ``SE`` held at 1 OpenSTA passes no edge through them,
so every register behind them would be left untimed. Sign-off reads the gate cells without that condition
and holds the port, which gives the same timing.

``make handoff-sdc-check`` reads each hand-off SDC once in a plain OpenSTA session (``sta``) with the kit's
Liberty of its corner, ``rfa.v`` and ``rfa.spef``, and sets its worst setup and hold slack beside those of
the sign-off run. It also enables recovery, removal and clock gating checks, as sign-off does. Because a
wrong port delay can hide behind the worst slack, it also compares the worst setup and hold slack at every
endpoint, about 21,900 of each. It fails if an SDC does not load, names an object that is not in the
netlist, or differs from sign-off at any endpoint by more than 0.5 ps. The run on ECO 1's final database in
run 013 (release 1.2) gave the figures in the following table, in ps, and no endpoint differed by more than
the check's 0.5 ps. The worst paths of the table pass no SRAM.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off SDC
     - Setup, sign-off
     - Hold, hand-off SDC
     - Hold, sign-off
   * - func
     - SS
     - 7.9
     - 7.9
     - 33.1
     - 33.1
   * - func
     - TT
     - 123.3
     - 123.3
     - 20.0
     - 20.0
   * - func
     - FF
     - 185.2
     - 185.2
     - 10.7
     - 10.7
   * - shift
     - SS
     - 513.5
     - 513.5
     - 33.1
     - 33.1
   * - shift
     - TT
     - 643.0
     - 643.0
     - 20.0
     - 20.0
   * - shift
     - FF
     - 715.4
     - 715.4
     - 10.7
     - 10.7
   * - capture
     - SS
     - 7.9
     - 7.9
     - 33.1
     - 33.1
   * - capture
     - TT
     - 123.3
     - 123.3
     - 20.0
     - 20.0
   * - capture
     - FF
     - 185.2
     - 185.2
     - 10.7
     - 10.7

6 Controller programming note
=============================

6.1 Pin settings
----------------

The block is tested through 32 scan chains, shifted by ``tck_scan``, and two clock controllers that give
at-speed capture pulses of the PLL clocks. The settings of the pins in each mode are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 26 20 27 27

   * - Pin
     - Functional
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``tck_scan``
     - low or running
     - one pulse per shift cycle, 100 MHz
     - low, or one pulse for a cfg capture
   * - ``clk_line``, ``clk_core``
     - running
     - running
     - running
   * - ``clk_cfg``
     - running
     - not used
     - not used
   * - ``rst_line_n``, ``rst_core_n``, ``rst_cfg_n``
     - high after reset
     - high, or a pattern value
     - held
   * - ``scan_in[31:0]``
     - not used
     - chain data
     - static
   * - ``ing_*``, ``egr_ready``, ``cfg_*`` inputs
     - traffic
     - not used
     - static pattern values

In test mode the reset synchronizers are bypassed, so each reset port acts directly on its domain as an
ordinary input of the pattern. Every register outside the synchronizers takes its domain reset synchronously
(RFA Specification, section 15), so a reset port held low through a capture makes each register with a reset
load its reset value at both pulses, and no fault in the logic in front of it can be seen. The sequence of
section 6.5 therefore holds the three reset ports high through shift and capture. A pattern that tests the
reset logic may set a reset port low, but it changes the port only in the shift cycles and holds it through
the capture. The reset ports are low while ``test_mode`` changes, which makes the switch of the cfg mux
harmless and lets each domain leave test mode through its synchronizer (section 6.5).

6.2 Chains
----------

Chains 0 to 30 are stitched by the flow by location, each within one domain and at most 450 flops long. Chain
c runs from ``scan_in[c]`` to ``scan_out[c]``. Each flop passes its inverted output to the next, so a chain of
odd length inverts the shifted data. The chains of runs 008, 010 and 012, which are the same, are given in the following table. A new build can
change them, and the list that the flow writes with it (``scan_chains.txt``) is the reference.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 10 44

   * - Chains
     - Domain
     - Flops each
     - Inverts
     - Pins
   * - 0 to 5
     - line
     - 360
     - no
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
   * - 6
     - line
     - 323
     - yes
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - line
     - 320
     - no
     - ``scan_in[7]``, ``scan_out[7]``
   * - 8 to 15
     - core
     - 332
     - no
     - ``scan_in[8]`` to ``scan_in[15]``, ``scan_out[8]`` to ``scan_out[15]``
   * - 16
     - core
     - 333
     - yes
     - ``scan_in[16]``, ``scan_out[16]``
   * - 17 to 24
     - core
     - 332
     - no
     - ``scan_in[17]`` to ``scan_in[24]``, ``scan_out[17]`` to ``scan_out[24]``
   * - 25
     - core
     - 347
     - yes
     - ``scan_in[25]``, ``scan_out[25]``
   * - 26
     - core
     - 346
     - no
     - ``scan_in[26]``, ``scan_out[26]``
   * - 27
     - core
     - 347
     - yes
     - ``scan_in[27]``, ``scan_out[27]``
   * - 28
     - core
     - 346
     - no
     - ``scan_in[28]``, ``scan_out[28]``
   * - 29
     - core
     - 347
     - yes
     - ``scan_in[29]``, ``scan_out[29]``
   * - 30
     - cfg
     - 161
     - yes
     - ``scan_in[30]``, ``scan_out[30]``
   * - 31
     - controller configuration
     - 2
     - no
     - ``scan_in[31]``, ``scan_out[31]``

The longest chain sets the shift length L, which is 360 in runs 008, 010 and 012. A chain of n flops ignores the first L - n
bits of each load, and the first n bits of each unload carry its captured contents.

6.3 Controller chain
--------------------

Chain 31 holds the two at-speed bits, in the order ``scan_in[31]``, bit A (controller A, line, flop
``u_clocking.at_speed_line``), bit B (controller B, core, flop ``u_clocking.at_speed_core``), ``scan_out[31]``. It is clocked by ``tck_scan`` in every mode, shifts only while
``scan_en`` is high, and has no reset. ``scan_out[31]`` shows bit B in test mode and is held low outside it.
The bits select the capture pulses as given in the following table.

.. list-table::
   :header-rows: 1

   * - Bit A
     - Bit B
     - Line domain in a capture
     - Core domain in a capture
   * - 0
     - 0
     - no pulse
     - no pulse
   * - 1
     - 0
     - one launch and one capture pulse of ``clk_line``
     - no pulse
   * - 0
     - 1
     - no pulse
     - one launch and one capture pulse of ``clk_core``
   * - 1
     - 1
     - one launch and one capture pulse of ``clk_line``
     - one launch and one capture pulse of ``clk_core``

The value applied to ``scan_in[31]`` in cycle L - 1 of a load lands in bit A, and the value of cycle L - 2 in
bit B. Earlier values fall out of the chain. In the unload, the strobe of cycle 0 reads bit B and that of cycle
1 reads bit A.

The two PLL clocks have no fixed phase relation. With both bits set, the line and core domains capture in the
same window, and registers that capture data from the other domain (the first stages of the synchronizers and
the core registers fed by SRAM data) must be masked. A pattern with one bit set avoids this, since a domain
whose bit is clear gets no clock and keeps its loaded state.

6.4 Tester cycle
----------------

Every tester cycle lasts 10 ns. In a cycle with a pulse, ``tck_scan`` rises at 0 ns and falls at 5 ns. The
tester applies its inputs at 2 ns, inside the window of 0 to 4.0 ns after the rise that the constraints
allow, and strobes the outputs at 8 ns, after they have settled 4.0 ns before the next rise. ``scan_en`` and
``test_mode`` change only in a cycle without a pulse. The reset ports change at 2 ns, with ``scan_in``, in
the shift cycles of a pattern, or in the cycles without a pulse that enter and leave test mode.

6.5 Pattern sequence
--------------------

A pattern runs in L + 4 cycles, 364 cycles or 3.64 us in runs 008, 010 and 012. Its shift also unloads the pattern before it,
as given in the following table, where the cycles are counted from the rise of ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 26 30

   * - Cycle
     - ``tck_scan``
     - ``scan_en``
     - ``scan_in``
     - Strobe and other pins
   * - 0
     - low
     - rises at 2 ns
     - load bit 0
     - unload bit 0 (bit B on ``scan_out[31]``)
   * - 1 to L - 3
     - pulse
     - 1
     - load bits 1 to L - 3
     - unload bits 1 to L - 3 (bit A in cycle 1)
   * - L - 2
     - pulse
     - 1
     - load bit L - 2, bit B on ``scan_in[31]``
     - unload bit L - 2
   * - L - 1
     - pulse
     - 1
     - load bit L - 1, bit A on ``scan_in[31]``
     - unload bit L - 1
   * - L
     - pulse
     - 1
     - not used
     - last shift, ``scan_out[31]`` shows the new bit B
   * - L + 1
     - low
     - falls at 2 ns
     - held
     - functional inputs other than the reset ports take their pattern values at 2 ns, then the launch and
       capture pulses of each enabled controller
   * - L + 2
     - low
     - 0
     - held
     - none
   * - L + 3
     - pulse for a cfg capture, otherwise low
     - 0
     - held
     - functional outputs strobed at 8 ns

A reset port that a pattern changes takes its new value at 2 ns of a shift cycle (1 to L), like
``scan_in``, and is held from cycle L + 1 to the next cycle 0.

The next pattern starts with its cycle 0. ``scan_en`` falls 7 ns after the last shift pulse has fallen, with
``tck_scan`` low. Each enabled controller samples the fall with a two-stage synchronizer on its PLL clock and
gives its launch pulse on the fourth PLL edge, counting the first edge that samples ``scan_en`` low as the
first, and its capture pulse on the fifth. The capture pulse ends at most 5.5 PLL periods after the fall, or
6.5 periods (6.9 ns at ``clk_line``) if the synchronizer resolves late, so both pulses are over within cycle
L + 1. Cycle L + 2 is margin. The cfg capture pulse of cycle L + 3 comes 18 ns after the fall, and
``scan_en`` rises again 30 ns after its fall.

Test mode is entered from functional mode in three cycles without a pulse. The reset ports fall at 2 ns of
the first, ``test_mode`` rises at 2 ns of the second, and the reset ports rise at 2 ns of the third, which is
followed by cycle 0 of the first pattern. After the last pattern, one more load with zeros on
``scan_in[31]`` unloads it, so that the fall of ``scan_en`` at its end starts no capture. Two cycles later the
reset ports fall, two cycles after that ``test_mode`` falls, and two cycles after that the reset ports rise
and each domain leaves reset through its synchronizer. While ``test_mode`` changes, the cfg mux moves between
``clk_cfg`` and ``tck_scan``, which are unrelated, so the cfg domain may take a partial pulse. The cfg reset,
held low, makes this harmless.

6.6 Root and lane gates in capture
----------------------------------

Each root clock gate has its ``SE`` on ``scan_en``, so it passes every ``tck_scan`` pulse in shift. In capture
``SE`` is 0 and the gate passes a PLL pulse only if its enable register, a scan flop on the free branch beside
the gate, holds 1 while the clock is low before that pulse. With the reset ports high, the enable registers
are logic that the patterns control. The value loaded by the shift decides the launch pulse, and the value
that the enable logic computes at the launch pulse decides the capture pulse. While a domain's reset hold
counter is not 0, every enable register of the domain computes 1. An asserted domain reset opens the root
gates of its domain directly, so a pattern that holds a reset port low passes both pulses to every gated
branch of that domain. The cfg root gate works the same way on the ``tck_scan`` pulse. The
lane capture gates of the ingress are enabled by ``ing_valid[i]`` directly, so lane i's data registers take
both pulses when ``ing_valid[i]`` is 1 in capture and none when it is 0. The ATPG treats every gate as
ordinary logic. The SRAMs are not scanned, and their read paths are timed at full rate in capture mode.
With the reset ports high, the SRAM ports work in capture as in functional mode, so the registers that take
read data capture contents that no pattern sets, and the ATPG must treat the macro outputs as unknown.

6.7 What the block guarantees
-----------------------------

With the pins driven as in sections 6.4 and 6.5, the block guarantees the following:

- In each capture, each controller whose bit is 1 gives exactly one launch and one capture pulse of its PLL
  clock, both of full width and one PLL period apart, and a controller whose bit is 0 gives none.
- No domain clock makes a pulse or a glitch when ``scan_en`` rises or falls.
- In shift, every domain and chain 31 take every ``tck_scan`` pulse. In capture, the line and core domains
  take no ``tck_scan`` pulse, the cfg domain takes exactly the ``tck_scan`` pulses given, and chain 31 holds.

6.8 What the tester must not do
-------------------------------

The guarantees hold only if the tester does none of the following:

- change ``scan_en`` in a cycle with a ``tck_scan`` pulse, or while ``tck_scan`` is high
- raise ``scan_en`` less than 10 ns after it fell, which could cut a capture pulse at the controller mux
- lower ``scan_en`` less than 10 ns after it rose, since the controller must see it high before the fall
  starts a window
- give a ``tck_scan`` pulse in cycles L + 1 and L + 2, where the cfg domain would change while the fast
  domains capture
- change ``test_mode`` during a pattern, or while any reset port is high
- change a reset port in cycles L + 1 to L + 3 or in cycle 0 of a pattern
- let a PLL clock stop or change its period from cycle L - 1 to the end of cycle L + 2
- change a functional input between cycle L + 1 and the next cycle 0

6.9 Simulation of the sequence
------------------------------

``make controller-sim`` runs the sequence of sections 6.4 and 6.5 cycle by cycle in a zero-delay Icarus
simulation, once on the RTL and once on a netlist, with L taken from the chain list of that netlist, and
``make controller-sim-eco3`` does the same on ECO 3's copy. It runs 24 patterns, six for each setting of
bits A and B, with a cfg capture pulse in eight of them. To place the fall of ``scan_en`` at six phases of
each PLL clock and its rise at six others, one low phase of each PLL clock is lengthened in the middle of the
shift and in cycle L + 3, where no controller counts edges. It checks every edge of each domain clock against
an edge of its source, the pulse counts in each shift and capture, the pulse spacing and width, the quiet of
every domain clock within 2 ns of each ``scan_en`` change, and the bits of chain 31 at the strobes, and it
checks functional clocking before and after test mode. The data on chains 0 to 30 is all zeros or all ones,
and the functional inputs other than the reset ports are held at 0.

The simulation also checks that the capture pulses reach the logic in front of registers with a synchronous
reset. The RTL holds no chains, so the load of the shift is stood in for by writing registers of
``u_clocking`` after the last shift edge, as given in the following table. After each capture, each counter
must have counted down once for each pulse of its free clock, and each gated branch must have taken every
pulse of its free clock if its enable register was loaded with 1, or every pulse but the launch pulse if it
was loaded with 0. In a netlist the script finds each bit of these registers by name, and the polarity of
each bit is taken during the functional reset.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Registers
     - Reset value
     - Loaded
   * - ``line_reset_count``, ``core_reset_count``, ``cfg_reset_count``
     - 4
     - 7 or 3
   * - ``line_enable``, ``core_pipe_enable``, ``core_egress_enable``, ``cfg_enable``
     - 1
     - 0 or 1

``make controller-sim-resets-low`` runs the sequence of releases 1.1 to 1.3, with the reset ports held low
through test mode, on ECO 3's RTL. It passes only if this check fails and no other does. With the sequence
above, the runs on the RTL of release 1.1, of release 1.3 and of ECO 3's copy passed, as did those on the
synthesized netlists of release 1.1 and of ECO 3's copy and on the stitched netlist of the base flow after
clock tree synthesis. The sequence of releases 1.1 to 1.3 failed the check on ECO 3's RTL and on the
synthesized netlist of release 1.1. No final netlist has been run with this sequence. The simulation does not
cover path delays, synchronizer metastability, a reset port that a pattern sets low, or any other value of
the captured data.

7 Release 1.2
=============

Release 1.2 is release 1.1 with ECO 1, a functional change made on the routed database (RFA Specification,
section 4.1). The Gray copy of the write pointer now steps on the edge that writes a row, which takes one
line cycle (1.06 core cycles) off the latency of every word. The latency limit of 24 core cycles then holds
over the operating range of the RFA Specification, section 12.3, with a worst bound of 23.83 cycles, where
release 1.1 reached 24.90. What changes for the chip is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change from release 1.1
   * - Ports, pins, outline, abstract
     - none. The ECO's sign-off holds ports, pin shapes, pin order and outline to release 1.1's database.
   * - Clock trees
     - none. Its sign-off holds the tree's cells, places and sinks.
   * - Registers and programming
     - none. The descriptions of FRAME_ROWS, PAD_WORDS and OTUC_COLUMNS in the RFA Interface point at the
       operating range.
   * - Latency
     - 1.06 core cycles less for every word. At the defaults the bound is 22.77 cycles in 4 x 100GbE and
       18.51 in 400GbE.
   * - Netlist, parasitics, timing views, hand-off SDCs
     - written again from the ECO's database (``make handoff FLOW_VARIANT=eco1 HANDOFF_DIR=...``), and
       the hand-off SDC check compares them with the ECO's sign-off run (section 5.2). The SDCs hold the
       same constraints as in release 1.1.
   * - Scan
     - the chains, their order and lengths are unchanged, since the ECO changes only combinational cells in
       front of eight ``D`` pins. Patterns must be generated again for the new logic.

8 Release 1.3
=============

Release 1.3 is release 1.2 with ECO 2. ECO 2 fixes the
frame-length load of the boundary tracker (RFA Design Review, E4) as a functional change on the routed
database of release 1.2, and adds spare cells in the same database, so that a later fix can be made in the
metal layers alone (section 9). What changes for the chip is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change from release 1.2
   * - Ports, pins, outline, abstract
     - none. The ECO's sign-off holds ports, pin shapes, pin order and outline to release 1.2's database,
       and the hand-off LEF is identical to release 1.2's.
   * - Clock trees
     - none. The sign-off holds the tree's cells, places and sinks, with the spare flops, whose clock pins
       are tied low, listed as the only additions.
   * - FRAME_ROWS
     - a value that lands while the line is idle at a frame end is used from the next frame start, as for
       every other landing. Release 1.2 used it one frame later, with three SOF_ERRORS, a reload and a gap
       row. Nothing else changes in the registers or the programming.
   * - Latency
     - none. The bound over the operating range is 23.83 cycles, as in release 1.2.
   * - Netlist for chip LVS and simulation
     - the netlist holds 896 spare cells and 56 tie cells more, whose outputs are open. Chip LVS must use the
       netlist of release 1.3 (``rfa.v`` or ``rfa_pg.v``), since the GDS holds the spares.
   * - Netlist, parasitics, timing views, hand-off SDCs
     - written again from ECO 2's database. ``make signoff`` writes them into ``build/handoff_eco2``, and the
       hand-off SDC check compares them with the ECO's sign-off run (section 5.2). The SDCs hold the same
       constraints as in release 1.1.
   * - Scan
     - the chains, their order and lengths are unchanged. The spare flops are on no chain. Patterns must be
       generated again for the new enable logic of the frame-length register.

9 Spare cells
=============

The block holds 56 clusters of spare cells, placed with ECO 2 into sites that no cell used. Each cluster
holds the sixteen cells in the following table and one tie cell, ``spare_N_tie`` (``TIELOx1_ASAP7_75t_L``),
which holds every spare input low on the net ``spare_N_lo``. Every output is open and every spare is
``dont_touch``. The plan and the rule of placement are given in the RFA Specification, section 13.5.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Cell
     - Master
     - Cell
     - Master
   * - ``spare_N_0``, ``spare_N_1``
     - ``INVx1_ASAP7_75t_R``
     - ``spare_N_8``
     - ``AO21x1_ASAP7_75t_R``
   * - ``spare_N_2``
     - ``NAND2x1_ASAP7_75t_R``
     - ``spare_N_9``
     - ``AOI21x1_ASAP7_75t_R``
   * - ``spare_N_3``
     - ``NOR2x1_ASAP7_75t_R``
     - ``spare_N_10``
     - ``OA21x2_ASAP7_75t_R``
   * - ``spare_N_4``
     - ``AND2x2_ASAP7_75t_R``
     - ``spare_N_11``
     - ``OAI21x1_ASAP7_75t_R``
   * - ``spare_N_5``
     - ``OR2x2_ASAP7_75t_R``
     - ``spare_N_12``
     - ``OA211x2_ASAP7_75t_R``
   * - ``spare_N_6``
     - ``AND3x1_ASAP7_75t_R``
     - ``spare_N_13``
     - ``OAI22x1_ASAP7_75t_R``
   * - ``spare_N_7``
     - ``OR3x1_ASAP7_75t_R``
     - ``spare_N_14``
     - ``XNOR2x2_ASAP7_75t_R``
   * - 
     - 
     - ``spare_N_15``
     - ``DFFHQNx1_ASAP7_75t_L``, non-scan, ``D`` and ``CLK`` tied low

A spare is used by a metal-only change: its inputs leave the tie net for the nets of the fix and its output
drives the load, and only the changed nets are routed again. ``scripts/spare_query.tcl`` lists the free spares
of given functions nearest an instance (``SPARE_INPUT``, ``SPARE_INSTANCE``, ``SPARE_FUNCTIONS``,
``SPARE_COUNT``). A change that uses the spare flop also connects its clock pin to a leaf of its domain's
tree, which then must be timed again for insertion and skew, and the flop stays off the scan chains. A
metal-only change on this database was rehearsed as a scratch variant (``make metal-trial``), and its
record is the starting point of the first such change.

The map of the clusters in the final database of release 1.3 is given in the following table, with each
cluster's centre and the number of its spares that are free.

.. include:: spare_map.rst

10 Release 1.4
==============

Release 1.4 is release 1.3 with ECO 3, a functional change made on the routed database of release 1.3 by
the same cone scripts. It mends six faults of release 1.3: a reset now reaches the port registers behind a
closed root gate on its first edge, a cfg reset no longer rebuilds words in the pipeline with the defaults,
the status snapshot cannot change while cfg may capture it, a frame-map change never reads rows of the old
map with the new one, the reset ports act as ordinary pattern inputs in test mode, and sign-off times the
fall of ``scan_en`` (RFA Design Review, ECO 3). What changes for the chip is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change from release 1.3
   * - Ports, pins, outline, abstract
     - none. The ECO's sign-off holds ports, pin shapes, pin order and outline to release 1.3's database.
   * - Clock trees
     - the tree's cells and places are unchanged. Two new registers hang on leaf nets of the cfg tree, the
       only new sinks.
   * - Resets
     - ``egr_valid``, ``egr_sof`` and ``egr_client`` are low from the first ``clk_core`` edge of a core reset,
       and ``cfg_ack`` and ``cfg_rdata`` from the first ``clk_cfg`` edge of a cfg reset, power-up included.
       Words in the pipeline at a cfg reset are completed with the frame map in force.
   * - Frame-map changes
     - need no condition on the host. A change reaches the line first, which drops words until the core
       has the map and the buffers are flushed (RFA Specification, section 6). Both bits of CONFIG_STATUS
       clear means the change is complete.
   * - Test
     - the reset ports are held high through shift and capture (section 6.5), and the capture SDC times the
       fall of ``scan_en`` (section 4.1). Patterns must be generated again.
   * - Netlist for chip LVS and simulation
     - chip LVS must use the netlist of release 1.4.
   * - Netlist, parasitics, timing views, hand-off SDCs
     - written again from ECO 3's database. ``make signoff`` writes them into ``build/handoff_eco3``, with the
       capture SDC written from ``constraints/rfa_capture_eco3.sdc``, and the hand-off SDC check compares
       them with the ECO's sign-off run (section 5.2).
   * - Scan
     - the two new registers are scan flops on chain 30, the cfg chain, which grows from 161 to 163 flops
       and still inverts (RFA Specification, section 15). Every other chain is unchanged.
