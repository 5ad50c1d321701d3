====================================================
Run 014: ECO 2, spare cells and the metal-only trial
====================================================

Run 014 fixed finding E4 of the design review as a functional ECO on the database of release 1.2, added
spare cells to the same database, rehearsed a metal-only change on the result, and rebuilt releases 1.1
and 1.2 from a clean clone. ECO 2 loads the frame length of the boundary tracker at every frame start
(RFA Specification, section 3), so a FRAME_ROWS value that lands while the line is idle at a frame end is
used from the next frame.

How the build ran
=================

``make signoff`` no longer fits into one session beside the work on ECO 2, so its two parts ran from successive
commits of one clean clone, in a folder of its own at the pinned 8 threads. ``make signoff-flow`` (the
release's build) and the synthesis and cones of ECO 1 ran at commit ``4cd0489``, the commit before this
run's work, while ECO 2 was written. The clone was then brought to the commits that add ECO 2 (``df6adb8``
for ECO 1's build, ``f2c4dfd`` for ECO 2's, ``07b85da`` for the metal-only trial), which change no file that the release's flow reads and no
input of ECO 1 but the renamed cone scripts, and the steps of ``make signoff-ecos`` ran there, by hand
after ECO 1's build, because the order of the target was changed while it ran (below). ECO 2 was first
built in the working tree on run 013's database of ECO 1, and that build's sign-off runs, scripts and
hand-off views are the ones recorded below. The clone's ECO 2 database has the same SHA-1 as that build's
(``e139952c``), so those results hold for it unchanged, and the clone's own sign-off run of ECO 2 and its
scripts were not run again.

Releases 1.1 and 1.2 again
==========================

The clone's release build reproduced run 013's databases bit for bit, as their SHA-1 digests show:

.. code-block:: text

   907396c952ff98c8e149c6bf6d2c5946ccd9a0f8  base/5_2_route.odb
   d5643006dbce74012c9a5962ecb206b67bace01f  base_eco/5_2_route.odb
   ae99ca2272a95f2251ebfde925bfb36eddd622d8  base_eco/6_final.odb

``signoff run signoff/rfa.toml -D variant=base_eco -j 8 --record`` gave ``SIGNOFF PASS rfa: 28 passed``,
and its record left ``runs/signoff.csv`` unchanged. The release's ECO round changed 10 cells in func and 3
in shift, as in run 013, and ``make eco-report`` gives 7.4 ps of setup at SS and 9.7 ps of hold at FF.

ECO 1, built in the clone by ``flow/functional_eco.tcl`` (ECO 1's script, renamed and driven by the ECO's
name and lists, with the DRT-1231 fallback taken out), gave the same cone, the same route (132 violations in
the first iteration, 0 after the sixth, 153 nets with new wires) and the same final database as run 013:

.. code-block:: text

   3333683379c49f3ff5b0e14d92e7c3b6f44a4f2c  eco1/6_final.odb

This is the SHA-1 of the database of release 1.2 on which ECO 2 was built in the working tree.
``signoff run signoff/rfa_eco1.toml -j 8 --record`` gave ``SIGNOFF PASS rfa_eco1: 29 passed`` on it, and its
record left ``runs/signoff.csv`` unchanged.

The failing test
================

``eco/eco2_tb.patch`` adds three FRAME_ROWS changes to the ``offsets`` run (two at an idle frame end, one
under traffic), each followed by a read of every status register against the model. On release 1.2's RTL
(``make eco2-bench-release12``, which CI runs) the run fails, and only that run:

.. code-block:: text

   BENCH FAIL SOF_ERRORS (0x011) reads 0x00000003, expected 0x00000000 under mask 0x0000ffff (at 11122.890 ns)
   BENCH FAIL RELOADS (0x012) reads 0x00000001, expected 0x00000000 under mask 0x0000ffff (at 11186.890 ns)
   BENCH FAIL GAP_ROWS (0x024) reads 0x00000002, expected 0x00000001 under mask 0x0000ffff (at 11570.890 ns)
   check 1040-row frames status registers         fail
   ...
   BENCH FAIL SOF_ERRORS (0x011) reads 0x00000006, expected 0x00000000 under mask 0x0000ffff (at 19506.890 ns)
   check 128-row frames status registers          fail
   BENCH FAIL 9 errors in run offsets

The delivered words still match on release 1.2, since the aligner sends nothing until the reload has set the
tracker right, so only the counters show the fault. The change under traffic passes on release 1.2 as
well, because a wrap already loads the length there. On ECO 2's copy all twelve runs pass
(``make eco2-bench``).

The fix and its review
======================

``eco/eco2_rtl.patch`` adds the term ``segment_a && at_origin`` to the load enable of ``penultimate_row``,
the register that holds the frame length less two rows. The term reads registers only, and the add, wrap
and select of the position loop keep their gates: the cone copy below gives the register a fan-in of its
own, so the loop's registers only drive more pins. The review of the change (RFA Design Review, ECO 2)
worked the cases of the issue through the RTL and an ingress-level simulation and found three faults, E5
to E7: a missing bench patch (fixed), a missing test (fixed by the bench patch above) and, outside the
change, the delivery of pad words as payload after a FRAME_ROWS change with a backlog in the buffers,
which stays a listed miss with its condition in the RFA Interface. On the synthesized netlist at SS the new
cone has 649 ps of setup slack and the loop lost 7.5 ps (550.7 ps left), without wires. The fifteen latency
points of ECO 2's bench lie within the ECO 1 bound (``make latency-bound-check``).

Cones and spares
================

``flow/functional_eco_cones.tcl`` (ECO 1's script, now driven by each ECO's register list) walks the fan-in
of the eleven ``penultimate_row`` registers of the patched netlist: 77 cells and 41 leaf nets.
``flow/functional_eco.tcl`` copies them into ECO 1's final database and sweeps 47 gates of the old cone.
After the new cells are legalized with every other cell locked, ``flow/spares.tcl`` places 56 clusters of
16 spares and a tie cell into free sites, each a site away from its neighbours, and sets them
``dont_touch``:

.. code-block:: text

   ECO cones: 11 registers, 77 cells, 41 leaf nets
   Spares: 56 clusters (3 off the grid), 896 cells, 56 tie cells, 100.4 um2, 1.13% of 8879.8 um2 of
     standard cells, worst register 19.74 um from a cluster
   ECO: 1029 cells added, 47 removed, 177 nets to route

The 121 nets of the cone and the 56 tie nets lost or had no wires, and were routed in the same session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 648.     (iteration 0, 11.6 min)
   [INFO DRT-0199]   Number of violations = 226.     (iteration 1, 11.8 min)
   [INFO DRT-0199]   Number of violations = 227.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:07:15, elapsed time = 00:26:20, memory = 20803.09 (MB), peak = 23198.75 (MB)
   ECO: 1029 cells added, 47 removed, 357 nets with new wires

The route took 26 minutes against ECO 1's 23, with five times the starting violations (where they lay was
not sorted out). No DRT-1231 stop occurred. The log-reading fallback for that stop, which no run had
ever taken, was taken out of the script: a net named by such a stop is listed in the ECO's reroute file, as
ECO 1 does for ``net9931``.

Sign-off of ECO 2
=================

The goals were set from the patch and the spare plan before the run: 1029 cells added, 47 removed, none
resized or moved, 450 nets rerouted at most (2.5 per net given to the router, as in ECO 1). The first run
failed ``frozen`` on its clock-tree item, which counts the 56 spare flops as new sinks although their clock
pins are tied low. They were put under ``[frozen] except`` with the reason, and
``signoff run signoff/rfa_eco2.toml -j 6 --record`` then gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 261 s
   PASS  bench        18 of 18 items passed, 857 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rfa_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the final netlist, spares included, against the synthesis of ECO 2's copy, which holds no
spare. The figures are 1029 cells added, 47 removed, 0 resized, 0 moved and 426 nets rerouted. The
structure check accepts the spares' open outputs, and the constraints check their tied clock pins, without
an entry.

The worst slacks before and after, from the sign-off runs of ECO 1 (run 013) and ECO 2, are given in the
following table (ps).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, ECO 1
     - Setup, ECO 2
     - Hold, ECO 1
     - Hold, ECO 2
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

The worst setup path is still ``egr_ready`` to ``egr_data[137]``. The worst hold path at FF moved to the
ingress capture, ``u_ingress.g_capture[1].lane_word[21]`` to ``u_ingress.count_data[85]`` (+9.2 ps), a path
that the ECO's cells do not touch; the route changed 426 nets, and which of them moved a wire on this path
was not traced.

The project's scripts on ECO 2's final database gave the following figures.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-floorplan``
     - pass; the spare flops are plain flops by rule
   * - ``clock-report``
     - ``clk_line`` 263.6 / 35.7 ps slow, 173.6 / 27.5 ps fast; ``clk_core`` 288.5 / 55.1 ps slow,
       190.6 / 37.6 ps fast (insertion / skew); 2,818 and 7,401 sinks as before
   * - ``scan-sim``, ``controller-sim``, ``reset-sim``, ``reset-sim-netlist``
     - pass (the RTL runs use the released RTL, the netlist runs ECO 2's netlist)
   * - ``idle-power``
     - 5.87% in the line-down window (2.243 against 38.244 mW), 5.88% for both mid-frame drops
   * - ``slvt-share``
     - 7.00%
   * - ``utilization``
     - 48.08% synthesized, 55.39% after the tree, 56.19% final
   * - ``spare-map``, ``spare-map-case``
     - pass: 56 clusters, 896 free spares, 1.13% of the cell area, worst register 19.74 um from a complete
       cluster; the case with four clusters removed fails at 45.60 um
   * - ``handoff``
     - views in ``build/handoff_eco2``; the LEF is identical to release 1.2's, byte for byte, and the
       netlist holds the 952 spare and tie cells

The placement by unit, with the spare clusters in black, is in ``img/014_eco2_units.png``.

Metal-only trial
================

A metal-only change was rehearsed on ECO 2's final database in the scratch variant ``eco2_metal_trial``,
which no release reads (``make metal-trial``, ``flow/metal_trial.tcl``). The script takes a control register
with setup margin, ``u_regs.pad_words[0]`` on ``clk_cfg``, asks ``scripts/spare_query.tcl`` for the two
nearest free spare inverters, puts them in series on the register's ``D`` net, clears their ``dont_touch``
and routes only the changed nets again. No cell is created, moved or removed, and fill stays:

.. code-block:: text

   METAL: u_regs.pad_words[0]$_SDFFE_PN1P_ D setup slack 3330.6 ps before the change
   METAL: spares spare_52_1 and spare_52_0
   METAL: nets routed again: _12271_ spare_52_lo metal_trial_pair metal_trial_d
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:07:22, elapsed time = 00:17:43, memory = 22488.61 (MB), peak = 24846.98 (MB)

Four nets lost their wires, and the router's passes over the whole block took 18 minutes. A first attempt of
the trial in the working tree, beside two sign-off runs and ECO 1's route in the clone, was killed by the
kernel for want of memory (47 GB), so ``make signoff`` runs the trial only after ECO 2's sign-off run.

``signoff run signoff/rfa_metal_trial.toml --only frozen,equiv,routing,timing -j 8`` passed every check it
ran, with ``[frozen]`` keeping ``base_layers`` (the same cells in the same places, fill too) and ``logic``
(only the inverter pair differs), and ports, pins, pin order and outline:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  frozen       6 of 6 items passed, 114 s
   PASS  slack        63 of 63 items passed, 205 s
   PASS  routing      5 of 5 items passed, 351 s
   PASS  clocks       27 of 27 items passed, 583 s
   SIGNOFF PARTIAL rfa_metal_trial (not signed off): 11 passed; not run: lock, design, bench, ...

Its figures are 0 cells added, removed, resized or moved, and 32 nets rerouted (the four changed nets and
neighbours that the router moved). Worst setup went from +7.8 to +7.4 ps at SS and worst hold from +9.2 to
+10.2 ps at FF, on paths away from the register, whose own setup slack is 3.3 ns; which rerouted net moved
them was not traced. The run is the starting point of the first metal-only ECO: a fix lists its spares by
query, rewires them by a script of this form, and is signed off with ``base_layers`` and ``logic`` (or
``logic`` left out for a change of function) in its ``[frozen]`` table. The checks that the trial left out
(bench, DRC, LVS, power and the rest) are for a real change, which also needs its GDS (``make do-gds`` in
its variant).

Databases of the three releases
===============================

``make signoff-digests`` gives the SHA-1 of the routed and final databases. The release's, ECO 1's and
ECO 2's equal those of the earlier builds (run 013 and the working tree):

.. code-block:: text

   907396c952ff98c8e149c6bf6d2c5946ccd9a0f8  base/5_2_route.odb      release 1.1, routed
   ae99ca2272a95f2251ebfde925bfb36eddd622d8  base_eco/6_final.odb    release 1.1
   3333683379c49f3ff5b0e14d92e7c3b6f44a4f2c  eco1/6_final.odb        release 1.2
   e139952c8ab34082f014d3ad4a7b1738b27a953d  eco2/6_final.odb        release 1.3

Time of each part
=================

The parts of the build took the times in the following table, at 8 threads, with other runs beside them
(the working tree's ECO 2 build and sign-off, and CI).

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - Release 1.1: synthesis, floorplan, placement and tree
     - 20 min
   * - Release 1.1: global and detailed route
     - 8 and 69 min
   * - Release 1.1: finishing, ECO round, global and detailed route again, finishing
     - 6, 8, 10, 76 (8 of them held) and 6 min, so 3 h 23 min in all
   * - Release 1.1 sign-off run, beside ECO 1's build
     - 24 min
   * - ECO 1 build (cone copy, route 29 min, finishing)
     - 44 min
   * - ECO 1 sign-off run, beside ECO 2's build
     - 18 min
   * - ECO 2 build (cone copy, spares, route 26 min in the working tree and 19 in the clone, finishing)
     - 37 min in the working tree, 28 min in the clone
   * - ECO 2 sign-off run with the record, and the scripts beside it
     - 37 and 41 min
   * - ECO 2 release bars
     - 22 min
   * - Hand-off SDC check
     - 10 min
   * - Metal-only trial and its sign-off
     - 35 min (route 18 min, finishing, sign-off of the four groups 10 min)

The whole chain takes about six and a half hours when its parts run one after another, and about five and a
half with the sign-off runs beside the next build, as the target runs them. The time goes into detailed
routing (two full routes of the release, 145 minutes, and an incremental route of 19 to 30 minutes for each
ECO and for the trial, because the router's passes cover the whole block however few nets change) and into
the sign-off runs (18 to 37 minutes each). It no longer ends well inside one session beside the work that
produces a change, so the release's build ran while ECO 2 was written.

Not checked
===========

- ``make signoff`` did not run as one command of one commit. The release's build ran at ``4cd0489`` and the
  ECOs' steps at later commits of the same clone. While ECO 1's build ran, the order of ``signoff-ecos`` was
  changed so that the metal-only trial waits for ECO 2's sign-off run, and the remaining steps were run by
  hand in the new order. ECO 2's sign-off runs, scripts, hand-off views and hand-off SDC check ran on the
  working tree's ECO 2 database, whose SHA-1 the clone's equals. They were not repeated on the clone's copy.
- The working tree's ECO 2 build held the clone's second detailed route of the release for 8 minutes (the
  process stopped and continued), so that the two routes never shared the memory.
- Finding E7 was worked by hand and not simulated, and no bench run changes the frame map with a backlog in
  the buffers.
- The 1.5 ps loss of hold at FF (to +9.2 ps on an ingress capture path) and the setup and hold changes of the
  metal-only trial were not traced to a wire. Where the 648 first-iteration violations of ECO 2's route lay
  was not sorted out.
- ``reset-sim`` and ``controller-sim`` on the RTL ran on the released RTL, their netlist runs on ECO 2's
  netlist.
