==============================================
Run 017: make signoff from a clean checkout
==============================================

Run 017 ran ``make signoff`` as one command in a fresh clone of commit ``7cc164a`` with an empty build
folder, and then ran ECO 3's sign-off again in the working checkout with the bench tests that answer two of
the mutants that run 016 left. The databases are those of run 016, bit for bit.

make signoff
============

``make signoff`` took 4 h 27 min of wall time (8 threads for the flow, ``-j 8`` for each sign-off run) and
25.2 GB of peak memory in one process, and exited 0. Every sign-off run, script and check in it passed:

.. code-block:: text

   SIGNOFF PASS rfa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfa_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfa_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS: ECO 2's bench fails on release 1.2 in the offsets run
   SIGNOFF PASS rfa_eco3: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS: hand-off SDC check (slack in ps)
   scan_en_slack: PASS

   907396c952ff98c8e149c6bf6d2c5946ccd9a0f8  base/5_2_route.odb
   ae99ca2272a95f2251ebfde925bfb36eddd622d8  base_eco/6_final.odb
   3333683379c49f3ff5b0e14d92e7c3b6f44a4f2c  eco1/6_final.odb
   e139952c8ab34082f014d3ad4a7b1738b27a953d  eco2/6_final.odb
   ecb5134fcfac01850d27d6aab2bf797918bc7be1  eco3/6_final.odb

The lock check is not applicable in the clone, since it compares the limits with locked copies that lie
outside the repository. It ran in the working checkout with ECO 3's sign-off below. The metal-only trial on
ECO 2's database passed its eleven checks (frozen, equiv, routing and timing among them). ECO 3's scripts
gave the figures of run 016: ``clk_line`` 264.7 / 37.3 ps slow and 174.4 / 28.1 ps fast, ``clk_core``
289.4 / 55.9 and 191.3 / 38.2, line-down power 5.87%, SLVT 7.12%, utilization 48.08% and 56.26%, 56
spare clusters with the worst register 19.74 um away. The shift simulation moved 10,346 flops through 32
chains, and the controller and reset simulations passed on ECO 3's RTL and netlist. The two ``FAIL`` lines
in the log belong to ``spare-map-case``, which must fail on its copy with clusters removed and did.

New bench tests
===============

Run 016 left three mutants of ECO 3's patched copy that no bench test caught. Two tests were added to ECO 3's
bench (``eco/eco3_tb.patch``), and a proof answers the third.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - Test
     - Failure on the mutant
   * - line controller's pulse start held at 1
     - scan run: a LINE_GATE_HOLD write on ``tck_scan`` must stay pending through a capture with bit A clear,
       and must land in exactly the second capture with A set, with the window open 30 ns and 600 ns
     - ``BENCH FAIL CONFIG_STATUS line bit in test mode before a capture is 0 (0x0), expected 1 (0x1)``
   * - core's map transfer gated by the inverted busy of the line's transfer
     - registers run: PAD_WORDS written while the core is held in reset until the line has landed the map,
       held; CONFIG_STATUS must clear after the reset and the stream resume with the new map
     - ``BENCH FAIL map written in a core reset still pending after the reset, CONFIG_STATUS 0x2``
   * - ``segment_a`` held at 0 in the tracker's frame-length load
     - ``make frame-length-proof``: SymbiYosys, register part by PDR and tracker part by k-induction at depth
       4, in functional mode at the specified clock rates
     - none, proved equivalent there. With the whole load removed the tracker part ends UNKNOWN and the
       target fails

``make eco3-bench-mutants`` runs the bench on the two mutants and requires each failure. It passed in the
working checkout, as did ``make eco3-bench`` (18 of 18), ``make eco3-bench-release13`` and ``make
frame-length-proof`` (both parts PASS, about 40 s each). The proof's register part does not hold outside
functional mode. The case that breaks it, a cfg reset that meets a line request part way across while the
line clock is slow, is given in the RFA Specification, section 16.

ECO 3's sign-off with the new bench
===================================

``make eco3-signoff-run`` in the working checkout, on the database of digest ``ecb5134f``, with the new
bench, in 16 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  bench        18 of 18 items passed, 384 s
   PASS  gatesim      24 of 24 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 953 s
   SIGNOFF PASS rfa_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its gatesim ran the whole bench, the two new tests included, on the synthesized and the final netlist from
three random starts and from all ones. The mutant figures of ECO 3's runs are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
     - Run 017
   * - mutants caught, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - mutants caught, control
     - 15 of 20 (75.0%)
     - 16 of 20 (80.0%)
   * - coverage, lines and branches
     - 98.94%, 98.52%
     - 98.94%, 98.52%

The release bars, ``signoff run signoff/rfa_eco3.toml -j 8 --release``, then gave in 18 minutes:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 161 s
   PASS  slack        63 of 63 items passed, 500 s
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rfa_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make ci`` on a clean clone of commit ``d71e0e5``, with an empty ``HOME``, passed in 13 minutes with the
two new targets in it.

Every figure of the layout and timing is that of run 016, since the database is the same. The picture of
run 016 (``img/016_eco3_units.png``) therefore stands for this run.

Traces
======

Hold at FF on the worst path, ``u_ingress.g_capture[1].lane_word[21]`` to ``u_ingress.count_data[85]``,
is +9.2 ps on release 1.3 and +8.0 ps on release 1.4 (plain OpenSTA on the final netlists and SPEF with
the hand-off SDC of func at FF). The data path is unchanged. The launch clock arrives 0.4 ps earlier and
the capture clock 0.8 ps later. ECO 3's route moved the pin access of two trunk nets of the line
controller by 36 nm, and their extracted load changed:

.. code-block:: text

   net                    release 1.3  release 1.4
   clk_line_gated         15.26 fF     15.70 fF    clkbuf_0_clk_line_gated 41.67 -> 42.61 ps
   clk_line_lane_gates    15.94 fF     15.49 fF    clkbuf_0_clk_line_lane_gates 39.43 -> 38.94 ps

The line root gate's enable cone is one of ECO 3's cones, so the nets beside it were routed again. The
loss of 2.0 ps against run 015 could not be traced in the same way, since run 015's database was not
kept.

The shift paths through ECO 3's two new scan flops, from the hand-off views of release 1.4 in plain
OpenSTA, are given in the following table (ps).

.. list-table::
   :header-rows: 1

   * - Link
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``core_clear_pending`` to ``core_map_in_flight``
     - +9571.6
     - +58.7
     - +25.6
   * - ``core_map_in_flight`` to ``u_core_status.index_held[0]``
     - +9584.1
     - +59.2
     - +25.0
   * - ``u_line_config.config_copy[19]`` to ``u_line_config.config_copy[20]``
     - +9539.2
     - +98.9
     - +41.7
   * - ``u_line_config.config_copy[20]`` to ``u_line_config.config_copy[18]``
     - +9471.1
     - +159.2
     - +73.2

Not run
=======

The release bars were not run on the clone, only in the working checkout. ``make signoff`` in the clone ran ECO 3's bench as at commit
``7cc164a``, without the two new tests, and did not run ``make eco3-bench-mutants`` or ``make
frame-length-proof``, which came later. Both ran in the working checkout as listed above.
