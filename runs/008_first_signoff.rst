=====================================
Run 008: First routed block, sign-off
=====================================

The flow of commit ``88384d1`` (chains on the global placement, rail stacks two cuts wide) was run in variant
``pdn`` from the floorplan of run 007 (synthesis and floorplan up to the grid are the same), with 6 threads
through global routing, 14 in detailed routing and 8 in the final stage. It reached GDS with no routing
violation, and the whole sign-off run (``signoff run signoff/rfa.toml -D variant=pdn --record``) gave
SIGNOFF FAIL with five checks failing. Each miss is listed in ``signoff/pending``.

.. image:: img/008_final.png
   :width: 600

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS (ps)
     - Other
   * - placement, ideal clocks
     - +35.4 (clk_line), +82.1 (clk_core)
     - not judged
     -
   * - tree, after repair
     - +6.8
     - +17.9 slow, +8.7 fast
     - before repair -0.8 and -57.6 / -55.1
   * - global route, after repair
     - +10.7
     - repaired to the 10 ps margin
     - no overflow, 577,403 um, routing resource +5.8% against run 007
   * - detailed route
     -
     -
     - 0 violations after 7 iterations, 39 min, 25 GB peak
   * - final (flow SDC, extracted)
     - +40.8
     -
     -

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3577.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

The verdict line and the failing items:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
         fail slew/func/SS: 99 pins over; worst _69100_/A2 0.3644 ns (at most 0.32)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[31], tck_scan
   FAIL  slack        52 of 63 items passed
         fail hold/func/FF: -0.003281 ns, u_ingress.g_capture[5].lane_word[10]$_DFF_P_/QN to u_ingress.count_data[330]$_DFF_P_/D
         fail hold/shift/FF: -0.021536 ns, scan_in[5] to u_ingress.rows_written[24]$_SDFFE_PP0P_/SI; 515 of 21350 endpoints miss
         fail output_hold/shift/SS: -0.084725 ns, u_clocking.at_speed_core$_DFFE_PP_/QN to scan_out[31]
   FAIL  gatesim      23 of 24 items passed
         fail final/test=scan: ... egress updates in a capture with the core at-speed bit set is 1 (0x1), expected 2 (0x2)
   FAIL  drc          3 of 4 items passed
         fail rule/M7.W.2: 71 of 'Max. horizontal width of M7 : 640nm' at (125.79, 59.64) in rfa ...
   FAIL  clocks       24 of 27 items passed
         fail tree/func: tck_scan: drives 2 registers with no tree between
   SIGNOFF FAIL rfa (not signed off): 23 passed; failed: gatesim, drc, slack, clocks, electrical

Worst slack by mode and corner, from the sign-off run (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Output hold, worst corner
   * - func
     - +39.9
     - +148.8
     - +210.1
     - +24.3
     - +10.0
     - -3.3
     - +45.6 (FF)
   * - shift
     - +491.6
     - +626.6
     - +702.7
     - -21.4
     - -20.9
     - -21.5
     - -84.7 (SS)
   * - capture
     - +39.9
     - +148.8
     - +210.1
     - +24.3
     - +10.0
     - -3.3
     - -29.0 (FF)

Lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, IR (1.61% on VDD and 1.13% on VSS, against 2.5%), LVS, corners, parasitics, constrained,
exceptions, sdc and goals passed. The worst setup path at SS runs from ``egr_ready`` to the egress data
registers. The port skew at the registers on port paths is at most 20.9 ps (clk_line) and 16.2 ps (clk_core).

Causes of the misses
====================

- Hold in shift mode: the flow SDC drops the hold checks of the chain ports and gives the ingress inputs the
  functional 40 ps of hold, while shift mode holds every port to 0 ps. The misses are the first flop of 24
  chains (worst -21.5 ps) and 488 lane capture registers at FF (worst -9.9 ps).
- Output hold at ``scan_out[31]`` and ``scan_out[30]``: the two at-speed bits hang on ``tck_scan`` with no
  tree, about 200 ps ahead of the mean arrival over every flop in shift mode. The flow times that port
  against the few ``tck_scan`` registers of functional mode, which are just as early. The same missing tree
  fails ``clocks`` and the port-buffer item of ``electrical``, together with ``scan_out[31]``.
- Hold at FF in func and capture mode (-3.3 ps, three endpoints): the 10 ps margin set at global route was
  eaten by the routed parasitics.
- Slew: a BUFx6f with 62 loads and an INVx1 with six loads over a long wire, left by the repair at global
  route, which works on estimated wires.
- DRC M7.W.2: the macro grid's M4 to M9 stacks over the SRAM supply bars are as wide as the strap, which gives
  0.8 um M7 pads. The core grid's stacks were narrowed in this run, the macro grid's were not.
- gatesim, scan run: with the chains stitched, the two shift pulses of each pattern also move the egress
  registers, so the first capture pulse can load the value that they already hold. The bench counts egress
  updates and expects two.

Project scripts on the final database
=====================================

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock-report`` (extracted)
     - clk_line 263.2 ps, skew 44.8 ps (slow), 171.6 / 29.7 ps (fast); clk_core 281.0 / 45.5 ps (slow),
       184.1 / 34.8 ps (fast); all met
   * - ``make scan-sim`` on ``6_final.odb``
     - SCAN SHIFT PASS, 32 chains, 10,344 flops, 736 cycles
   * - ``make controller-sim`` on ``6_final.v``
     - PASS, 24 captures (chains loaded with zeros first)
   * - ``make reset-sim-netlist`` on ``6_final.v``
     - PASS
   * - ``make idle-power`` on ``6_final.odb``
     - 4.19% (1.574 mW against 37.531 mW at TT)
   * - ``make slvt-share``
     - 7.53% of 57,862 cells
   * - ``make utilization``
     - 48.08% at the synthesized netlist, 54.15% final
   * - ``make check-floorplan`` on ``6_final.odb``
     - PASS
   * - ``make handoff``
     - GDS, LEF, DEF, both netlists, SPEF, Liberty at the slow and fast corners and the five SDC files written
       to ``build/handoff`` (fails as it must when the database is missing)

After the run, the macro grid's stacks were narrowed to two cuts in the flow (commit ``8e35ac9``). A pdngen
run on the same floorplan gave 0.146 um M7 pads on all 704 macro stacks. That change has not been routed yet.

Not run: an ECO round on this database. The misses above are its work list.
