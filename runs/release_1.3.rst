===================
Release 1.3 record
===================

Release 1.3 of the ``rfa`` block is release 1.2 with ECO 2, built in run 014 (`Run 014 <014_eco2.rst>`_)
on the final database of release 1.2. ECO 2 loads the frame length of the boundary tracker at every frame
start (RFA Specification, section 3), which fixes finding E4 of the design review, and places 56 clusters
of spare cells in free sites (RFA Specification, section 13.5), so that a later fix can be made in the
metal layers alone. It is the last change to the base layers before tapeout.

Verdicts
========

ECO 2's database gave ``SIGNOFF PASS rfa_eco2: 29 passed`` with ``signoff/rfa_eco2.toml --record``,
which wrote the ``rfa_eco2`` rows of ``runs/signoff.csv``, and then the release bars,
``signoff run signoff/rfa_eco2.toml -j 8 --release``, which allow no open item and compare the figures with
that file, gave the following verdict in 22 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 223 s
   PASS  frozen       7 of 7 items passed, 296 s
   PASS  slack        63 of 63 items passed, 364 s
   PASS  clocks       27 of 27 items passed, 1273 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rfa_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script passed on ECO 2's final database (`Run 014 <014_eco2.rst>`_). Release 1.1's database,
rebuilt bit for bit in the same run, gave ``SIGNOFF PASS rfa: 28 passed`` with ``signoff/rfa.toml``, and
release 1.2's database, also rebuilt bit for bit, gave ``SIGNOFF PASS rfa_eco1: 29 passed`` with
``signoff/rfa_eco1.toml``.

E4 before and after
===================

The ``offsets`` run of ECO 2's bench changes FRAME_ROWS twice at an idle frame end and once under traffic,
and reads every status register against the model after each change. On release 1.2's RTL
(``make eco2-bench-release12``) it fails with nine errors, three SOF_ERRORS, a reload and a gap row for
each idle change, and every other run passes. On release 1.3's RTL all twelve runs pass
(``make eco2-bench``, and the ``bench`` and ``gatesim`` checks of the sign-off run).

Targets
=======

Every target against its measured figure is given in the README's table of targets and results, from run
014. Setup closes in every mode at +7.8 ps (SS) and hold at +9.2 ps (FF). Clock insertion and skew are
263.6 / 35.7 ps (``clk_line``) and 288.5 / 55.1 ps (``clk_core``) at the slow corner. Line-down power is
5.87% of full load and the SLVT share 7.00% of the cells, with the spares in. The latency bound is 23.83
cycles at the worst point of the operating range, and the bench's worst over every run is 23.83.

ECO size and spares
===================

The ECO's size, from sign-off's ``frozen`` check against release 1.2's database, is given in the following
table with the goals that ``signoff/rfa_eco2.toml`` set from the patch and the spare plan before the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - Cells added (the new cone of the eleven ``penultimate_row`` registers, the spares and their tie
       cells)
     - at most 1029 (77 + 896 + 56)
     - 1029
   * - Cells removed (the old cone)
     - at most 47
     - 47
   * - Cells resized or moved
     - 0 and 0
     - 0 and 0
   * - Nets rerouted
     - at most 450
     - 426

Ports, pin shapes, pin order, outline and the clock tree are those of release 1.2, the 56 spare flops
excepted, whose clock pins are tied low. The placed cells went from 61,947 to 62,929 and the final
utilization from 55.68% to 56.19%. The spare figures are given in the following table, from
``make spare-map`` on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 56: 50 on the grid, 3 over the tracker and register port, 3 added at far registers
   * - Mix of one cluster
     - two INV, NAND2, NOR2, AND2, OR2, AND3, OR3, AO21, AOI21, OA21, OAI21, OA211, OAI22, XNOR2 (RVT), a
       non-scan DFFHQNx1 (LVT), and a TIELO tie cell
   * - Spare cells and tie cells
     - 896 and 56, all free
   * - Area share
     - 100.4 um2, 1.13% of 8,879.8 um2 of standard cells
   * - Worst register to a complete cluster
     - 19.74 um (limit 20 um, Manhattan, to the farthest cell of the cluster)

Slack before and after
======================

Worst slack by mode and corner, from the sign-off runs of release 1.2 (run 013) and release 1.3 (run 014),
is given in the following table (ps, output paths included).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, release 1.2
     - Setup, release 1.3
     - Hold, release 1.2
     - Hold, release 1.3
   * - func and capture, SS
     - +7.9
     - +7.8
     - +33.1
     - +33.1
   * - func and capture, TT
     - +123.3
     - +123.0
     - +20.0
     - +20.0
   * - func and capture, FF
     - +185.2
     - +185.6
     - +10.7
     - +9.2
   * - shift, SS
     - +513.5
     - +513.5
     - +33.1
     - +33.1
   * - shift, TT
     - +643.0
     - +643.0
     - +20.0
     - +20.0
   * - shift, FF
     - +715.4
     - +715.4
     - +10.7
     - +9.2

Hand-off views
==============

``make handoff`` on variant ``eco2`` wrote the views of ECO 2's final database into ``build/handoff_eco2``:
``rfa.gds``, ``rfa.lef``, ``rfa.v``, ``rfa_pg.v``, ``rfa.def``, ``rfa.spef``, ``rfa_slow.lib`` and
``rfa_fast.lib`` (each written with its corner alone), and the stand-alone SDCs
``rfa_{func,shift,capture}_{ss,tt,ff}.sdc``. The LEF is identical to release 1.2's, byte for byte. The netlists hold the 896 spares and
56 tie cells (2,352 lines name a ``spare_`` instance or net in ``rfa.v``), so chip LVS must use release 1.3's
netlist. What changed for the integrator is given in the RFA Integration Notes, sections 8 and 9.

``make handoff-sdc-check`` on those views read each hand-off SDC once in plain OpenSTA with ``rfa.v``,
``rfa.spef`` and the kit's Liberty of its corner, and compared it with ECO 2's sign-off run:

.. code-block:: text

   mode     corner      setup   signoff   diff       hold   signoff   diff
   func     SS         7.9       7.8    0.0       33.1      33.1   -0.0
   shift    SS       513.5     513.5    0.0       33.1      33.1    0.0
   capture  SS         7.9       7.8    0.0       33.1      33.1   -0.0
   func     TT       123.0     123.0    0.0       20.0      20.0   -0.0
   shift    TT       643.0     643.0   -0.0       20.0      20.0    0.0
   capture  TT       123.0     123.0    0.0       20.0      20.0   -0.0
   func     FF       185.6     185.6   -0.0        9.2       9.2   -0.0
   shift    FF       715.4     715.4   -0.0        9.2       9.2    0.0
   capture  FF       185.6     185.6   -0.0        9.2       9.2   -0.0
   PASS: hand-off SDC check (slack in ps)

The SS setup slack prints as 7.9 against 7.8 because the two differ by less than 0.05 ps across a rounding
step. The diff column is the largest difference at any endpoint, which is 0.0 ps to one decimal.

Open
====

Outside the operating range (more than 10 pad words, or fewer than 2 OTUC columns) the latency exceeds 24
cycles, as the RFA Specification, section 12.3, states with its formula. A change of the frame map under
traffic with rows of the old map in the buffers can deliver words of old frames with the new map (RFA Design
Review, E7); no bench run makes that change. Setup at SS closes with 7.8 ps on the ``egr_ready`` input,
which the ECO does not reach. ``signoff/pending`` is empty.
