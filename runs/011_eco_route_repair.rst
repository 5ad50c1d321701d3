==================================================
Run 011: ECO route through the flow's global route
==================================================

Run 010 failed sign-off on slew alone, after its ECO round. The rounds had repaired the 11 slew pins
and the ``scan_out[30]`` output hold of the flow's own route, but the ECO route that followed was a
bare global route with no repair on the new routes, and one scan-enable branch came out at 29.7 fF
against 17.7 fF in the flow:

.. code-block:: text

   fail slew/func/SS: 60 pins over; worst u_aligner.gen_bit_slice[0].word_pair[127]$_DFF_P_/SE 0.5629 ns (at most 0.32)

Change
======

Commit ``7dc884f`` sends the ECO database through the flow's own global-route step. ``eco_route.tcl``
removes every signal wire and route guide from the last round's database and writes it unrouted.
``make eco-route`` puts that database in the ECO variant's tree slot and runs the flow's ``5_1_grt``
step, which routes the block and repairs slew, capacitance, setup and hold on the new routes, as it
does in the flow. Detailed routing and finishing follow as before, and the tree database of the
flow is put back afterwards for the utilization report.

Run
===

The change was tried on run 010's checkout and databases. That checkout was brought to ``7dc884f``,
and ``make eco-route eco-finish FLOW_VARIANT=base FLOW_THREADS=8`` was run on run 010's rounds, whose
script has not changed since. The first attempt stopped at once because run 010's rounds had not
carried ``4_cts.sdc``, which the step reads; the carried list now has it, and the file was copied
by hand for this run.

The following table compares the ECO route of run 010 with this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010 (bare global route)
     - Run 011 (flow's global-route step)
   * - Global route
     - no overflow, 580,403 um
     - no overflow, 592,015 um
   * - Repair on the new routes
     - none
     - 16 slew violations: 4 cells resized, 23 buffers in 13 nets; 122 hold buffers on 118 endpoints
   * - Detailed route
     - 8 iterations, 61 min, 0 violations
     - 6 iterations, 60 min, 22.7 GB peak, 0 violations, 476,098 um
   * - Worst slew (sign-off)
     - 562.9 ps at SS, 60 pins over 320 ps
     - 304.8 ps at FF, 300.8 ps at SS, no pin over
   * - Worst capacitance (sign-off)
     -
     - 17.9 fF against 23.04 fF
   * - Setup, func and capture, SS
     - +25.5 ps
     - +8.2 ps (``egr_ready`` to ``egr_data[137]``)
   * - Hold, FF / SS
     - +6.2 / +30.1 ps
     - +9.7 / +32.9 ps

The sign-off run (``signoff run signoff/rfa.toml -D variant=base_eco -j 6 --out
build/signoff/eco011``) passed every check but one, and that one failed only on the pending row
that this run made stale:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 670 s
           fail pending/slew/*: nothing fails under the pending row rfa:electrical:slew/*: remove the row
   PASS  slack        63 of 63 items passed, 676 s
   PASS  drc          3 of 3 items passed, 1186 s
   PASS  clocks       27 of 27 items passed, 1595 s
   SIGNOFF FAIL rfa (not signed off): 28 passed; failed: electrical

The row was removed from ``signoff/pending`` (commit ``58cbc7b``).

Notes
=====

Setup at SS fell by 17 ps. The worst path runs from ``egr_ready`` through two placement buffers
(74 and 40 loads) to the egress data registers. The extra hold buffers of the repair on the new
routes are the likely cost, but the path was not compared cell by cell with run 010's.

This run restarted from the ECO route on run 010's databases. It is not the closure build, and
the ``--record`` figures were not written from it; the clean build of run 012 gives those.
