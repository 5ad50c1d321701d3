===========================================
Run 010: Closure build through the ECO stage
===========================================

``make signoff`` was run on a clean checkout of commit ``6cffc06`` in a folder of its own, at the pinned
8 threads in every stage. The ECO route step had not started when commit ``ff97e35`` was pulled into
that checkout. Between the two commits no file that synthesis, floorplan, placement, the tree or the
flow's routing reads was changed; ``flow/eco_route.tcl`` was (its wires are now removed before the global
route), and the ECO, sign-off and script steps are separate ``make`` calls that read the pulled files. The
result is therefore that of ``make signoff`` at ``ff97e35``. A development variant (``close``) of the same
flow gave identical databases through global placement (same SHA-1 of ``1_synth``, ``2_1_floorplan``,
``2_4_floorplan_pdn``, ``3_1_place_gp_skip_io`` and ``3_3_place_gp``).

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
