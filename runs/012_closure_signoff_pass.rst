=====================================
Run 012: Closure build, SIGNOFF PASS
=====================================

``make signoff`` was run on a fresh clone of commit ``7dc884f`` in a folder of its own, at the pinned 8
threads in every stage. It reached GDS through the ECO round and gave **SIGNOFF PASS**, and every project
script passed on its final database.

Before the sign-off step, the checkout was brought to commit ``e70372f``, which empties
``signoff/pending`` (the slew row that run 011 had made stale) and adds run 011's record. No file that
the flow, the ECO round or the sign-off configuration reads changed between the two commits. The
detailed route of the flow was held for 3.5 minutes (the process stopped and continued) while run 011's
detailed route finished, so that the two never ran together; this changes no result.

Against earlier runs
====================

The flow is that of run 010, and its routed database has the same SHA-1 (``907396c9`` after
``5_2_route``), as do synthesis, global placement and the tree. The ECO rounds changed the same 13
cells (10 for slew in func mode, 3 for hold in shift mode). From there the build is that of run 011:
the flow's global-route step on the ECO database (16 slew violations repaired with 4 resized cells and
23 buffers, 122 hold buffers, no overflow), then detailed routing in 6 iterations (64 min, 23.2 GB peak,
0 violations). Its final netlist and DEF are identical to run 011's.

The following table gives the time of each part of the build.

.. list-table::
   :header-rows: 1

   * - Part
     - Elapsed
   * - synthesis to tree
     - 24 min
   * - global route, detailed route (flow)
     - 12 min, 70 min (3.5 min of it held)
   * - finishing, ECO rounds, ECO route preparation
     - 6 min, 7 min, under 1 min
   * - global route, detailed route (ECO)
     - 9 min, 64 min
   * - finishing, then sign-off beside the scripts
     - 6 min, 18 min for the sign-off command

Sign-off
========

``signoff run signoff/rfa.toml -D variant=base_eco -j 8 --record`` gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 418 s
   PASS  slack        63 of 63 items passed, 420 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  clocks       27 of 27 items passed, 1072 s
   SIGNOFF PASS rfa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. The release run on the same checkout afterwards (``--release --out
build/signoff/release``) gave ``SIGNOFF PASS rfa: 29 passed``, its ``record`` check comparing the figures
with that file (`Release 1.1 <release_1.1.rst>`_). Worst slack by mode and corner, output paths included, is given in the
following table (ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +8.2
     - +123.5
     - +185.8
     - +32.9
     - +20.0
     - +9.7
   * - shift
     - +513.7
     - +643.1
     - +715.5
     - +32.9
     - +20.0
     - +9.7
   * - capture
     - +8.2
     - +123.5
     - +185.8
     - +32.9
     - +20.0
     - +9.7

The worst setup path starts at ``egr_ready`` (450 ps input delay) and passes two placement buffers (74
and 40 loads) to ``egr_data[137]``. Worst slew is 304.8 ps at FF and worst load 17.9 fF, against 320 ps
and 23.04 fF. IR drop is 1.33% on VDD and 1.29% on VSS.

Project scripts
===============

The scripts of ``make signoff`` on the final database gave the following figures.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-floorplan``
     - pass, 48.08% starting utilization of a 179.712 x 112.320 um core
   * - ``clock-report``
     - ``clk_line`` 263.1 / 35.3 ps slow, 173.2 / 27.3 ps fast; ``clk_core`` 288.3 / 55.2 ps slow,
       190.3 / 37.8 ps fast (insertion / skew)
   * - ``scan-sim``
     - pass
   * - ``controller-sim``
     - pass on RTL and netlist, 24 captures
   * - ``reset-sim``, ``reset-sim-netlist``
     - pass
   * - ``idle-power``
     - 5.87% at a frame end, 5.88% for both mid-frame drops
   * - ``slvt-share``
     - 7.07% of 61,921 cells
   * - ``utilization``
     - 48.08% synthesized, 55.39% after the tree, 55.67% final
   * - ``handoff``, ``layout-units``
     - views written; placement picture by unit
   * - ``handoff-sdc-check``
     - pass: plain OpenSTA with the hand-off SDCs equals sign-off at every mode and corner (largest
       difference under 0.05 ps in the worst slack)

The routed layout and the placement by unit are in ``img/012_final.png`` and ``img/012_units.png``.

Not changed
===========

Setup at SS has 8.2 ps of margin, against 25.5 ps in run 010, after the repair on the ECO's new routes.
The 4 x 100GbE latency miss at two frame maps outside the defaults stays as listed in the RFA
Specification, section 12.3.
