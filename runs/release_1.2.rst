===================
Release 1.2 record
===================

Release 1.2 of the ``rfa`` block is release 1.1 with ECO 1, built in run 013 (`Run 013 <013_eco1.rst>`_)
from commit ``2ce7862`` on the final database of release 1.1, which the same run rebuilt. ECO 1 loads the
Gray copy of the write pointer from the pointer's next value (RFA Specification, section 4.1). It closes the
latency miss of release 1.1: the 24-cycle limit now holds over the operating range of the RFA
Specification, section 12.3, with a worst bound of 23.83 cycles (release 1.1: 24.90).

Verdicts
========

Both configurations give SIGNOFF PASS on run 013's build. Release 1.1's database, rebuilt with the
routed SHA-1 of run 012, gave ``SIGNOFF PASS rfa: 28 passed`` with ``signoff/rfa.toml`` (``-D
variant=base_eco --record``). ECO 1's database gave ``SIGNOFF PASS rfa_eco1: 29 passed`` with
``signoff/rfa_eco1.toml --record``, which wrote the ``rfa_eco1`` rows of ``runs/signoff.csv``, and then the
release bars, ``signoff run signoff/rfa_eco1.toml -j 10 --release``, which allow no open item and compare the
figures with that file, gave the following verdict in 16 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 169 s
   PASS  frozen       7 of 7 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        63 of 63 items passed, 324 s
   PASS  drc          3 of 3 items passed, 829 s
   PASS  clocks       27 of 27 items passed, 934 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rfa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script passed on ECO 1's final database (`Run 013 <013_eco1.rst>`_).

Targets
=======

Every target against its measured figure is given in the README's table of targets and results, from run
013. Setup closes in every mode at +7.9 ps (SS) and hold at +10.7 ps (FF). Clock insertion and skew are
262.6 / 34.5 ps (``clk_line``) and 288.9 / 55.7 ps (``clk_core``) at the slow corner. The latency bound is
23.83 cycles at the worst point of the operating range, and the bench's worst over every run is 23.83.

ECO size
========

The ECO's size, from sign-off's ``frozen`` check against the released database, is given in the following
table with the goals that ``signoff/rfa_eco1.toml`` set from the patch before the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - Cells added (the new cones of the eight ``wr_gray`` registers)
     - at most 50
     - 50
   * - Cells removed (the old cones: 23 gates and a placement buffer)
     - at most 24
     - 24
   * - Cells resized or moved
     - none planned
     - 0 and 0
   * - Nets rerouted
     - at most 400
     - 190

Ports, pin shapes, pin order, outline and the clock tree are those of release 1.1. The placed cells went
from 61,921 to 61,947 and the final utilization from 55.67% to 55.68%.

Slack before and after
======================

Worst slack by mode and corner, from the sign-off runs of release 1.1 and of ECO 1 in run 013, is given in
the following table (ps, output paths included).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, release 1.1
     - Setup, release 1.2
     - Hold, release 1.1
     - Hold, release 1.2
   * - func and capture, SS
     - +8.2
     - +7.9
     - +32.9
     - +33.1
   * - func and capture, TT
     - +123.6
     - +123.3
     - +20.0
     - +20.0
   * - func and capture, FF
     - +185.8
     - +185.2
     - +9.7
     - +10.7
   * - shift, SS
     - +513.7
     - +513.5
     - +32.9
     - +33.1
   * - shift, TT
     - +643.1
     - +643.0
     - +20.0
     - +20.0
   * - shift, FF
     - +715.5
     - +715.4
     - +9.7
     - +10.7

Latency bound
=============

The bound of ``scripts/latency_bound.py`` (RFA Latency Bound) over the operating range and at the defaults
is given in the following table, in core cycles, with the bench's measured figures.

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.1 bound
     - ECO 1 bound
     - Measured, release 1.1
     - Measured, ECO 1
   * - Worst of the range: 4 x 100GbE, FRAME_ROWS 64, PAD_WORDS 10, FAW offset 63, 7 words every cycle
     - 24.90
     - 23.83
     - 24.90
     - 23.83
   * - 4 x 100GbE, FRAME_ROWS 77, PAD_WORDS 7, FAW offset 40, nominal
     - 24.90
     - 23.83
     - 24.80
     - 23.73
   * - 4 x 100GbE, FRAME_ROWS 64, PAD_WORDS 7, FAW offset 40, 7 words every cycle
     - 24.90
     - 23.83
     - 24.88
     - 23.74
   * - Defaults, 4 x 100GbE (quad100 run, eight start phases)
     - 23.83
     - 22.77
     - 23.83
     - 22.76
   * - Defaults, 400GbE (workload run)
     - 19.58
     - 18.51
     - 19.38
     - 18.38

The margin to the limit is 0.17 cycles at the worst point of the range and 1.23 cycles at the defaults (4 x
100GbE). ``tests/cases/bench_latency_77_rows.patch`` makes the latency goal fail on release 1.1
(``bench_max_latency_cycles`` 24.8) and pass on ECO 1 (23.83).

Hand-off views
==============

``make signoff`` wrote the hand-off views of ECO 1's final database (``make handoff`` on variant ``eco1``)
into ``build/handoff_eco1``: ``rfa.gds``, ``rfa.lef``, ``rfa.v``, ``rfa_pg.v``, ``rfa.def``, ``rfa.spef``,
``rfa_slow.lib`` and ``rfa_fast.lib`` (each written with its corner alone), and the stand-alone SDCs
``rfa_{func,shift,capture}_{ss,tt,ff}.sdc``. What changed for the integrator is given in the RFA
Integration Notes, section 7.

``make handoff-sdc-check`` on those views read each hand-off SDC once in plain OpenSTA with ``rfa.v``,
``rfa.spef`` and the kit's Liberty of its corner, and compared it with ECO 1's sign-off run:

.. code-block:: text

   mode     corner      setup   signoff   diff       hold   signoff   diff
   func     SS         7.9       7.9    0.0       33.1      33.1    0.0
   shift    SS       513.5     513.5   -0.0       33.1      33.1    0.0
   capture  SS         7.9       7.9   -0.0       33.1      33.1    0.0
   func     TT       123.3     123.3    0.0       20.0      20.0    0.0
   shift    TT       643.0     643.0   -0.0       20.0      20.0   -0.0
   capture  TT       123.3     123.3    0.0       20.0      20.0    0.0
   func     FF       185.2     185.2   -0.0       10.7      10.7   -0.0
   shift    FF       715.4     715.4    0.0       10.7      10.7   -0.0
   capture  FF       185.2     185.2   -0.0       10.7      10.7   -0.0
   PASS: hand-off SDC check (slack in ps)

Open
====

Outside the operating range (more than 10 pad words, or fewer than 2 OTUC columns) the latency exceeds 24
cycles, as the RFA Specification, section 12.3, states with its formula. A FRAME_ROWS written while the line
is idle at a frame end takes effect one frame late (RFA Design Review, E4). Setup at SS closes with 7.9 ps on
the ``egr_ready`` input, which the ECO does not reach. ``signoff/pending`` is empty.
