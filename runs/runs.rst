=============
RFA Run Table
=============

Every implementation run that decided something is listed below, with its record. Timing is the slow corner
(SS, 0.63 V, 100 C) with the SDC's 5% derates and uncertainty. Hold, overflow and DRC are given once a run
reaches the stage that measures them. The main figures of the last whole sign-off run are kept in
``signoff.csv``, which ``signoff run --record`` writes. The RTL freeze is recorded in
`RTL freeze <rtl_freeze.rst>`_ and the releases in `Release 1.0 <release_1.0.rst>`_,
`Release 1.1 <release_1.1.rst>`_, `Release 1.2 <release_1.2.rst>`_, `Release 1.3 <release_1.3.rst>`_ and
`Release 1.4 <release_1.4.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 10 10 10 10 8 16

   * - Run
     - Record
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 001
     - `001 Sizing <001_sizing.rst>`_
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,478 cells (ALIGN_OFFSETS 16)
   * - 002
     - `002 Placement and trial tree <002_placement_trial_tree.rst>`_
     - trial clock tree
     - +73.2 (placed, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 7,480 um2 cells, 47.96% at floorplan
   * - 003
     - `003 First global route, stopped <003_first_route_attempt.rst>`_
     - global route, repair stopped
     - -63.3 (setup repair stopped)
     - -84186.7
     - -316.4 (not converging)
     - 0
     - not run
     - +2.0% in hold buffers when stopped
   * - 004
     - `004 Scan stitching <004_scan_stitching.rst>`_
     - placement with chains
     - -1.5 (clk_core, placed, ideal clocks)
     - -2.1
     - not run
     - 3.64% tiles in placement
     - not run
     - 10,548 um2 design area
   * - 005
     - `005 Clock fronts built by hand <005_clock_fronts.rst>`_
     - clock tree (from run 002's placement)
     - not judged (port budgets not yet on the tree)
     - not judged
     - -7.9 before repair (fast)
     - not run
     - not run
     - SLVT 17.7%
   * - 006
     - `006 Global route overflow from early chains <006_early_stitch_overflow.rst>`_
     - global route, stopped with overflow
     - +0.2 (after the tree, placement parasitics)
     - 0
     - +11.2 slow, +8.6 fast (after the tree)
     - 2,245 (three extra iterations)
     - not run
     - 1.0 M um of global route wire
   * - 007
     - `007 Detailed route against the rail via stacks <007_rail_stack_shorts.rst>`_
     - detailed route, stalled on supply shorts, killed at iteration 33
     - +4.1 (global route)
     - 0 (global route)
     - repaired to +10 margin (global route)
     - 0
     - 7 left (M3 shorts to VDD and VSS)
     - 593,505 um of global route wire
   * - 008
     - `008 First routed block, sign-off <008_first_signoff.rst>`_
     - GDS and the whole sign-off run (SIGNOFF FAIL, misses listed)
     - +39.9 (sign-off, func and capture, SS)
     - 0 (setup)
     - -84.7 (output hold, shift, SS); -21.5 (hold, shift, FF); -3.3 (func, FF)
     - 0
     - 0 in routing; 71 (M7.W.2) in the GDS
     - 8,567 um2 cells, 54.15% of the core
   * - 009
     - `009 ECO rounds on the routed block <009_eco_rounds_trial.rst>`_
     - ECO repair rounds on run 008's database; incremental detailed route stopped
     - +40.2 (ECO session, func, SS)
     - 0
     - -85.0 (shift, SS, before the round)
     - not run
     - 877,577 in the first pass of the incremental route (stopped)
     - 911 cells added or resized in three rounds
   * - 010
     - `010 Closure build through the ECO stage <010_closure_signoff.rst>`_
     - GDS through the ECO round and the whole sign-off run
     - +25.5 (sign-off, func and capture, SS)
     - 0
     - +6.2 (FF, every mode); +30.1 (SS)
     - 0
     - 0 in routing and in the GDS; slew 60 pins (ECO route)
     - 8,862 um2 cells, 55.61% of the core
   * - 011
     - `011 ECO route through the flow's global route <011_eco_route_repair.rst>`_
     - ECO route and the whole sign-off run, on run 010's rounds
     - +8.2 (sign-off, func and capture, SS)
     - 0
     - +9.7 (FF); +32.9 (SS)
     - 0
     - 0 in routing and in the GDS; slew 0 pins (worst 304.8 ps)
     - 8,874 um2 cells
   * - 012
     - `012 Closure build, SIGNOFF PASS <012_closure_signoff_pass.rst>`_
     - GDS through the ECO round and the whole sign-off run (SIGNOFF PASS)
     - +8.2 (sign-off, func and capture, SS)
     - 0
     - +9.7 (FF, every mode); +32.9 (SS)
     - 0
     - 0 in routing and in the GDS
     - 8,874 um2 cells, 55.67% of the core
   * - 013
     - `013 ECO 1 on the released database <013_eco1.rst>`_
     - release 1.1 again and its sign-off; ECO 1 to GDS (incremental route) and its whole sign-off run
       (SIGNOFF PASS for both)
     - +7.9 (sign-off, func and capture, SS; release 1.1 +8.2)
     - 0
     - +10.7 (FF, every mode); +33.1 (SS)
     - 0
     - 0 in routing and in the GDS
     - 8,877 um2 cells, 55.68% of the core; 50 cells added, 24 removed
   * - 014
     - `014 ECO 2, spare cells and the metal-only trial <014_eco2.rst>`_
     - releases 1.1 and 1.2 again from a clean clone; ECO 2 with 56 spare clusters to GDS (incremental
       route) and its whole sign-off run (SIGNOFF PASS)
     - +7.8 (sign-off, func and capture, SS; release 1.2 +7.9)
     - 0
     - +9.2 (FF, every mode); +33.1 (SS)
     - 0
     - 0 in routing and in the GDS
     - 8,980 um2 cells with the spares, 56.19% of the core; 1029 cells added, 47 removed
   * - 015
     - `015 ECO 3 on release 1.3 <015_eco3.rst>`_
     - releases 1.1 to 1.3 again from a clean clone (same digests); ECO 3 to GDS (incremental route) and its
       whole sign-off run (SIGNOFF FAIL on one item, constrained)
     - +7.7 (sign-off, func and capture, SS; release 1.3 +7.8)
     - 0
     - +10.0 (FF, every mode); +32.6 (SS)
     - 0
     - 0 in routing
     - 8,992 um2 cells, 56.26% of the core; 860 cells added, 732 removed
   * - 016
     - `016 ECO 3 with scan, signed off <016_eco3_signoff.rst>`_
     - releases 1.1 to 1.3 again (same digests); ECO 3 with its new registers on the cfg chain, to GDS; its
       whole sign-off run (SIGNOFF PASS) and release bars; every project script passes
     - +7.0 (sign-off, func and capture, SS)
     - 0
     - +8.0 (FF, every mode); +32.1 (SS)
     - 0
     - 0 in routing
     - 8,993 um2 cells, 56.26% of the core; 859 cells added, 732 removed
   * - 017
     - `017 make signoff from a clean checkout <017_make_signoff.rst>`_
     - ``make signoff`` as one command in a fresh clone, releases 1.1 to 1.4 with the same digests and every
       sign-off run and script passing; ECO 3's sign-off again with two new bench tests (SIGNOFF PASS)
     - +7.0 (sign-off, func and capture, SS)
     - 0
     - +8.0 (FF, every mode); +32.1 (SS)
     - 0
     - 0 in routing
     - 8,993 um2 cells, 56.26% of the core; 859 cells added, 732 removed
