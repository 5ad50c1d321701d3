===========================================
Run 010: Closure build through the ECO stage
===========================================

``make signoff`` was run on a clean checkout of commit ``6cffc06`` in a folder of its own, at the pinned
8 threads in every stage. Later commits were pulled into that checkout before the steps that read them:
``ff97e35`` before the ECO route (its wires are now removed before the global route) and ``63f9de8``
before the sign-off command (``--record``, the emptied pending list). No file that synthesis, floorplan,
placement, the tree or the flow's routing reads changed between ``6cffc06`` and ``63f9de8``, so the
result is that of ``make signoff`` at ``63f9de8``. The top-level recipe of that checkout had been parsed
from ``6cffc06``, so after the flow steps its last steps (sign-off, ECO report and scripts side by side,
then the hand-off SDC check) were started by hand in the order that the Makefile of ``fa61a69`` gives.
A development variant (``close``) of the same flow gave identical databases through global placement
(same SHA-1 of ``1_synth``, ``2_1_floorplan``, ``2_4_floorplan_pdn``, ``3_1_place_gp_skip_io`` and
``3_3_place_gp``).

Changes against run 008
=======================

The following table lists the causes from run 008 and what the flow now does about each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Miss in run 008
     - Change
   * - Hold in shift mode at the chain inputs and the lane capture registers
     - The flow SDC takes 0 ps of ingress hold, the tighter of the functional 40 ps and shift mode's 0 ps,
       and checks the hold of every chain port at 0 ps from the mean arrival of its chain's domain, once the
       chain list exists. The tree stage repairs both.
   * - Output hold at ``scan_out[31]``, ``tck_scan`` without a tree
     - ``tck_scan`` gets a port buffer and the two at-speed flops a branch of their own, which the tree hook
       delays to 20 ps below the mean shift-mode arrival of all registers.
   * - No port buffer on ``tck_scan`` and ``scan_out[31]``
     - Both ports get a buffer (the chain 31 output in the stitching hook).
   * - Slew on long nets repaired on estimated wires
     - ``repair_design`` aims at 80% of the slew and capacitance limits (SLEW_MARGIN and CAP_MARGIN 20),
       and the tree hook runs it again on the built tree.
   * - Hold at FF lost in detailed routing
     - HOLD_SLACK_MARGIN 15 (was 10), and the ECO rounds on extracted parasitics.
   * - M7.W.2 in the macro grid's via stacks
     - The macro grid's stacks are two cuts wide (commit ``8e35ac9``).
   * - Outline moved by the netlist
     - The outline is held at 416 rows and 3,328 sites (186.192 x 118.800 um die).

Flow
====

The flow's own figures, slow corner unless marked, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - placement, ideal clocks
     - +61.0 (clk_line), +61.8 (clk_core)
     - not judged
     - 31 chains, 10,342 flops, longest 360
   * - tree, before repair
     - +18.1
     - -102.3 slow, -74.8 fast
     - at-speed branch 233.8 ps against a shift-mode mean of 259.1 ps, 11 delay cells
   * - tree, after repair
     - +14.9
     - +33.7 slow, +13.6 fast
     - 6,128 hold buffers on 3,508 endpoints
   * - global route, after repair
     - +11.3
     - repaired to the 15 ps margin
     - no overflow, 592,606 um; 124 slew buffers, 311 hold buffers
   * - detailed route
     -
     -
     - 0 violations after 8 iterations, 61 min, 23.2 GB peak
   * - sign-off on the flow's route, before the ECO round
     - +26.2 (func and capture, SS)
     - -18.3 (output hold, ``scan_out[30]``, shift, FF), +6.6 elsewhere at FF
     - slew over 320 ps at 11 pins at FF (worst 324.4 ps); SIGNOFF FAIL on these two, every other
       item of run 008's list passes

The sign-off run before the ECO round (``signoff run signoff/rfa.toml -D variant=base --out
build/signoff/pre_eco``) gave these lines, and reported every other row of run 008's pending list as
passing:

.. code-block:: text

   fail output_hold/shift/FF: -0.018319 ns (at least 0), u_clocking.cfg_reset_count[2]$_SDFFE_PN1P_/QN to scan_out[30]
   fail slew/func/FF: 11 pins over; worst _75550_/A 0.3244 ns (at most 0.32)
   PASS  drc          (no M7.W.2 left)
   PASS  clocks       (tck_scan branch buffered)
   PASS  gatesim      24 of 24 items passed

The chain 30 output is timed in shift mode against the mean arrival of all registers, while the flow
SDC checks it against the mean of the cfg domain, which is earlier, so the flow left it short.

ECO round
=========

The rounds on the routed database, with extracted parasitics, changed the following cells.

.. list-table::
   :header-rows: 1

   * - Round
     - Before (ps)
     - Change
   * - func
     - setup +25.7 SS, hold +6.6 FF; 11 slew pins at FF
     - 10 cells for slew (margin 10%)
   * - shift
     - hold -18.2 FF at ``scan_out[30]``
     - 3 hold buffers (margin 5 ps)
   * - capture
     - hold +6.5 FF
     - none

The 13 changed cells sent the block through a new global route (580,403 um before, all 62,851 signal
nets) and the flow's detailed route (8 iterations, 61 min, 23.4 GB peak, 0 violations). The ECO report
on the final database gave these lines:

.. code-block:: text

   ECO func final slow: setup WNS 25.1 ps (0 endpoints), hold WNS 30.1 ps (0 endpoints)
   ECO func final fast: setup WNS 208.3 ps (0 endpoints), hold WNS 6.2 ps (0 endpoints)
   ECO shift final fast: setup WNS 716.2 ps (0 endpoints), hold WNS 6.2 ps (0 endpoints)

Sign-off
========

``signoff run signoff/rfa.toml -D variant=base_eco -j 8 --record`` gave SIGNOFF FAIL with 27 checks
passing and one failing:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 399 s
         fail slew/func/SS: 60 pins over; worst u_aligner.gen_bit_slice[0].word_pair[127]$_DFF_P_/SE 0.5629 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 400 s
   SIGNOFF FAIL rfa (not signed off): 27 passed; failed: electrical

Slack closes in every mode at every corner, as the following table shows (ps, setup / hold, output
hold included).

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func
     - +25.5 / +30.1
     - +145.1 / +15.2
     - +208.0 / +6.2
   * - shift
     - +515.2 / +30.1
     - +644.0 / +15.2
     - +716.2 / +6.2
   * - capture
     - +25.5 / +30.1
     - +145.1 / +15.2
     - +208.0 / +6.2

The slew miss came from the ECO route, not from the ECO's repair. The full re-route has no repair after
its global route, and it gave the ``scan_en`` branch ``net10107`` (BUFx5, 37 loads) 29.7 fF of wire
against 17.7 fF in the flow's route, which puts 562.9 ps on its far pins, plus a few nets near 327 ps.
The slew attempts so far are run 008 (repair to the limit on estimated wires, 99 pins, 364.4 ps), the
flow's margins in this run (11 pins, 324.4 ps at FF, the best figure) and the ECO round (repaired those,
then the re-route broke 60 pins). The next step sends the ECO's changes through the flow's own
global-route step, which repairs slew and hold on the new routes before the detailed route. It was not
run in this session.

The project's scripts on the final database passed: floorplan check; clock report (``clk_line`` 262.5 ps
insertion and 34.3 ps skew slow, 172.3 and 25.9 ps fast; ``clk_core`` 289.1 and 55.2 ps slow, 191.4
and 38.8 ps fast); scan shift; controller simulation on RTL and netlist; four-state reset simulation on
RTL and netlist; line-down power 5.86% of full load (5.87% for both mid-frame drops); SLVT 7.07% of
61,776 cells. The utilization report failed at first, because the ECO variant had no floorplan database;
the ECO now carries the earlier stages' databases, and the report then gave 48.08% at the start and
55.61% final.

.. image:: img/010_final.png
   :width: 600

.. image:: img/010_units.png
   :width: 700

What was not run
================

The ECO route through the flow's global-route step, and a second ECO round. No ``--release`` run was made,
since the sign-off is not passed.
