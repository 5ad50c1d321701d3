=====================================================
Run 007: Detailed route against the rail via stacks
=====================================================

The flow of commit ``3b283b8`` (chains stitched on the global placement) was run from synthesis in variant
``base`` with 8 threads. Placement, the tree and global routing closed, and detailed routing stalled on
shorts to the supplies and was then stopped by the machine.

Placement, tree and global route
================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Hold WNS, slow / fast (ps)
     - Note
   * - placement, ideal clocks
     - +58.4 (clk_line), +69.2 (clk_core)
     - not judged
     - 19,752 um of chain wire
   * - tree, before repair
     - +18.5
     - -61.5 / -59.3
     - SDC read again on the tree
   * - tree, after repair
     - +18.5
     - +14.2 / +8.7
     -
   * - global route, after repair
     - +4.1
     - repaired to the 10 ps margin
     - no overflow, 593,505 um, 1,439 hold buffers

The clock report on the tree database gave 271.8 ps of insertion and 25.7 ps of skew on ``clk_line`` and
283.4 ps and 35.5 ps on ``clk_core`` at the slow corner, and 175.5 / 23.6 ps and 183.4 / 32.7 ps at the fast
corner. The line-down power on the same database was 4.14% of full load (1.548 mW against 37.410 mW).

Detailed route
==============

The violations fell from 31,322 after the first pass to 84 by the 16th iteration, and then only slowly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31322.
   [INFO DRT-0199]   Number of violations = 7594.
   [INFO DRT-0199]   Number of violations = 6912.
   ...
   [INFO DRT-0199]   Number of violations = 84.
   ...
   [INFO DRT-0199]   Number of violations = 7.
   Command terminated by signal 9
   Elapsed time: 2:13:17[h:]min:sec. ... Peak memory: 37164160KB.

The report of the 15th iteration held 85 violations, every one on M3 and every one against ``VDD`` or ``VSS``
(68 shorts, 17 spacing errors), at x positions that repeat with the 11.2 um pitch of the M9 straps:

.. code-block:: text

   Short ('125.7480', '71.2630', '125.7660', '71.2970', 'M3')  net:net9764 net:VSS
   Short ('138.2400', '62.8930', '138.2580', '62.9270', 'M3')  net:_18435_ net:VDD
   Metal Spacing ('58.3560', '64.2770', '58.3740', '64.2910', 'M3')  net:net10128 net:VSS

The run was killed after 2 h 13 min at iteration 33, with 7 violations left, when its stubborn-tile
iterations reached 37 GB beside the next run.

Cause and fix
=============

Each M9 strap is joined to every M1 and M2 rail below it by a stacked via from M2 to M9. pdngen made each
stack as wide as the strap, with seven cuts and a 0.70 x 0.03 um pad on M3, so under every strap M3 (a
vertical layer) met a pad every 0.54 um, and cells there had no room for their M3 access. The stacks are now
two cuts wide (``add_pdn_connect -max_columns 2``), which leaves 0.14 um pads. In a scratch pdngen run on the
same floorplan every stack became ``VIA23_1_2_114_114``, and global routing of the next run (008) found 5.8%
more routing resource (3,059,898 against 2,894,618). The drop through the narrower stacks is judged by the
sign-off IR check of run 008.

Not run: the final stage, the GDS and the sign-off checks of this database.
