=================================================
Run 006: Global route overflow from early chains
=================================================

The flow of commit ``fc053bd`` (chains stitched on the rough placement without pins, clock fronts of run
005, timing repair after the tree with the SDC read again) was run from synthesis in variant ``base`` with
8 threads. The tree step closed, and global routing did not converge.

Clock tree
==========

With the SDC read again after the tree, the port budgets followed the tree and repair converged, unlike
run 003:

.. code-block:: text

   Before repair, slow: setup WNS -44.3 ps, hold WNS -110.7 ps
   Before repair, fast: setup WNS 154.9 ps, hold WNS -92.0 ps
   After repair, slow: setup WNS 0.2 ps, hold WNS 11.2 ps
   After repair, fast: setup WNS 154.9 ps, hold WNS 8.6 ps

The clock report on that database (placement parasitics) gave 327.3 ps of insertion and 56.0 ps of skew
on ``clk_line`` and 299.6 ps and 36.6 ps on ``clk_core`` at the slow corner.

Global route
============

The flow's global route ran extra iterations for over 25 minutes and was stopped at iteration 25 of 30.
A separate global route of the same database with three extra iterations ended with overflow on every
layer from M2 to M7 and almost twice the wire of run 003:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              492839        294765           59.81%             4 /  1 / 360
   M3              622961        385445           61.87%             1 /  2 / 54
   M4              531618        313944           59.05%             4 /  1 / 696
   M5              489619        208717           42.63%             1 /  3 / 28
   M6              404537        172229           42.57%             4 /  1 / 1089
   M7              353310         61361           17.37%             0 /  3 / 18
   Total          2894884       1436461           49.62%            14 / 11 / 2245
   [INFO GRT-0018] Total wirelength: 1002428 um

Cause
=====

The half-perimeter wire of the tree database, split by net, showed where the wire went:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - HPWL (um)
   * - nets that reach a scan input
     - 10,342
     - 188,808
   * - clock nets
     - 1,576
     - 21,862
   * - all other signal nets
     - 46,632
     - 443,137

The chains were ordered on the rough placement, made before the pins exist. Once the pins were placed, the
lane and egress flops moved to them and the chain order no longer followed the flops, as run 004 had
foreseen (98,312 um of chain wire against 19,670 um when stitched late).

Fix
===

The stitching hook moved to the end of the full global placement (``POST_GLOBAL_PLACE_TCL``). There, the
timing-driven placement has kept buffers on some flop outputs and the ports have been buffered, so the hook
follows buffers back to a flop's own output, removes each ``scan_out`` tie cell with any buffer behind it,
and puts a buffer at both ends of every chain. The next run (007) gave 19,752 um of chain wire, placed
slack of +69.2 ps on ``clk_core`` and +58.4 ps on ``clk_line`` (was -1.5 and +37.3), and passed the
floorplan check and the scan-shift simulation on the placed database.

Not run: detailed routing, sign-off and the final reports of this database.
