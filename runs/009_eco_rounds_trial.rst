=========================================
Run 009: ECO rounds on the routed block
=========================================

The ECO rounds of ``flow/eco.tcl`` were tried on run 008's routed database (variant ``pdn``, output
``pdn_eco``) with 6 and then 4 threads, to see whether OpenROAD times each mode as sign-off does and
whether the changed nets can be routed incrementally.

Timing of the modes
===================

A session that holds ``scan_en`` at the port leaves every register behind a clock gate unclocked in
OpenSTA (17,105 unconstrained endpoints in shift mode), so its mean clock arrival and port budgets differ
from sign-off's. The shift constraints therefore take ``::scan_en_at_scan_pins``, which puts the case
value on the SE pins of the scan flops and on the controller mux selects instead. With that, the
session's figures match run 008's sign-off run, as the following table shows.

.. list-table::
   :header-rows: 1

   * - Check (run 008 database)
     - ECO session (ps)
     - Sign-off (ps)
   * - func, setup, SS
     - +40.2
     - +39.9
   * - func, hold, FF
     - -3.3 (3 endpoints)
     - -3.3 (3 endpoints)
   * - shift, hold, SS
     - -85.0 (scan_out[31])
     - -84.7
   * - shift, hold, FF
     - -72.6 (520 endpoints)
     - -72.7 (output hold), -21.5 (hold)
   * - shift, setup, FF
     - +702.7
     - +702.7

The rounds changed 148 cells in func mode (35 slew buffers, 9 resized cells, 104 hold buffers at a 5 ps
margin), 761 in shift mode (hold buffers on scan_in, the lane capture inputs and scan_out[31]) and 2 in
capture mode, whose hold at FF was then +4.2 ps.

Incremental routing
===================

The first form of the round removed the wires of the 295 changed nets, routed them globally with
``global_route -start_incremental``/``-end_incremental`` and ran ``detailed_route``. The router kept the
old wires of every net and routed all of them again beside them:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 877599 violations.
       elapsed time = 00:04:25, memory = 25282.16 (MB).

Clearing the guides of the 58,806 untouched nets gave the same count (877,577), so the router does not
take an existing wire as routed. Both attempts were stopped. The rounds now only repair and legalize; any
change sends the whole block through a fresh global route with its signal wires removed, and through the
flow's own detailed-route and finishing steps. This costs one more detailed route (about 40 minutes) per
ECO. The routing step was not run on this database.
