========================================
Run 013: ECO 1 on the released database
========================================

Run 013 rebuilt release 1.1 and built ECO 1 on its final database. ECO 1 loads the Gray copy of the write
pointer from the pointer's next value (RFA Specification, section 4.1), which takes 1.06 core cycles off
the latency, so that the 24-cycle limit holds over the operating range of section 12.3.

``make signoff`` was started on a fresh clone of commit ``547a8f1`` in a folder of its own, at the pinned 8
threads. While its flow ran, the checkout was brought to commit ``341c690``, which adds ECO 1 and changes no
file that the release's flow reads, and the ECO's synthesis and cone extraction ran there. The ECO's build
(``make eco1-flow``) then ran on the released database beside the release's sign-off run, as the
``signoff`` target does, and its sign-off run beside the project's scripts. The first ECO route stopped
(below), and the build was repeated at commit ``2ce7862``.

Release 1.1 again
=================

The flow's routed database has the SHA-1 of run 012 (``907396c9`` after ``5_2_route``). The release's
sign-off run, ``signoff run signoff/rfa.toml -D variant=base_eco -j 8 --record``, gave
``SIGNOFF PASS rfa: 28 passed`` in 24 minutes with the figures of run 012 (setup +8.2 ps at SS, hold +9.7 ps
at FF, 61,921 placed cells, 1.33% IR drop), and its ``--record`` left ``runs/signoff.csv`` unchanged. The
release's ECO round gave the same 10 func and 3 shift changes as in run 012. Its detailed route was held for
10.5 minutes (the process stopped and continued) while a trial of the ECO's route ran on the flow's database,
so that the two never shared the memory.

Cones
=====

The patched copy synthesizes to 55,464 cells with the frozen settings (55,525 released). Its netlist does
not change with the assertions that the review added. ``flow/eco1_cones.tcl`` walks the fan-in of the eight
``wr_gray`` registers in the patched netlist back to register outputs: 50 cells and 22 leaf nets (the
pointer, ``row_done``, the flush handshake registers and ``wr_gray`` itself). ``flow/eco1.tcl`` copies them
into the released final database, connects the leaves to the same registers' outputs there, moves the eight
D pins to the new cones and sweeps the gates that then drive nothing: the old cones' 23 gates and one
placement buffer. The 50 new cells are legalized with every released cell locked (largest move 1.0 um,
no released cell moved), and fill is put back by the flow's own command, which gives 88 of the released fill
cells back changed (by name, master or place) around the new cells. The removed gates are the ones that the
trial on the flow's database had named, and ``signoff/rfa_eco1.toml`` lists them under ``[frozen]``.

Route
=====

The changed nets lose their wires and are routed in the same session as the edits: the global router's
incremental mode (``global_route -start_incremental`` before the edits, ``-end_incremental`` after them)
gives them new guides, and ``detailed_route`` runs on the routed block. Unlike run 009, where the router
laid every net again beside its old wires, it kept the released wires and worked on the changed nets and
their neighbours.

The first attempt stopped in its third iteration, 37 minutes in (beside the release's sign-off run), on a
net that the ECO does not touch:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_ingress.g_capture\[0\].lane_word\[15\]$_DFF_P_/SE does not have access point

The pin belongs to ``net9931``, a scan-enable branch of 53 loads, and lies about 13 um from the nearest
new cell. The router had taken up that net's released wire in a repair iteration. ``flow/eco1_reroute.txt``
now names that net, whose wire is removed with those of the changed nets so that it is routed from its
released guides, and ``flow/eco1.tcl`` meets any further DRT-1231 the same way, with the nets of the pins
that the router's log names. The second attempt then routed clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 132.     (iteration 0, 10.4 min)
   [INFO DRT-0199]   Number of violations = 83.      (iteration 1, 9.8 min)
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:44:13, elapsed time = 00:23:02, memory = 21076.87 (MB), peak = 24550.42 (MB)

78 nets lost their wires (the 77 with a new or removed pin and ``net9931``), and 153 nets came out with new
wires. The router's passes cover the whole block whatever the size of the change, so the route took 23
minutes, against 58 minutes of work (68 with the hold) for the full detailed route of the release's ECO
round in this run, at the same 8 threads and about the same memory. The whole ECO session took 27 minutes, and finishing and GDS another 6.

Timing
======

The timing of the new cones and of the block is given by the sign-off runs of both databases in the
following table (worst slack in ps, output paths included). A placement estimate had given the new cone
+560 ps of setup at SS and +30 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, release 1.1
     - Setup, ECO 1
     - Hold, release 1.1
     - Hold, ECO 1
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

The worst setup path is the same as in release 1.1, from ``egr_ready`` through the placement buffers
``place7944`` (74 loads) and ``place7942`` (40) to ``egr_data[137]``, in the core domain, which the ECO's
cones do not reach. It lost 0.3 ps, which was not traced to a wire (the ECO changed none of its cells). No mode called for a
repair round, so the ECO rounds of ``flow/eco.tcl`` were not run on this database. ``make eco1-report``,
which times every mode on it with the flow's own extraction, gives 7.2 ps of setup at SS and 10.7 ps of hold
at FF (7.4 and 9.7 on release 1.1).

Sign-off
========

``signoff run signoff/rfa_eco1.toml -j 8 --record`` gave the following result in 19 minutes, beside the
project's scripts.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  frozen       7 of 7 items passed, 220 s
   PASS  rtl          6 of 6 items passed, 240 s
   PASS  slack        63 of 63 items passed, 331 s
   PASS  drc          3 of 3 items passed, 1023 s
   PASS  clocks       27 of 27 items passed, 1030 s
   PASS  mutants      2 of 2 items passed, 1114 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS rfa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the final netlist against the patched synthesis, and ``frozen`` holds ports, pins, pin
order, outline, clock tree and placement to the released database, with the 24 removed gates excepted. Its
figures are 50 cells added, 24 removed, none resized or moved, and 190 nets rerouted (the ECO script counted
153 nets whose wire data changed, and sign-off counts by its own comparison), within the goals of 50, 24 and
400. The bench's worst latency over every run is 23.83 cycles. The run wrote the ``rfa_eco1`` rows of
``runs/signoff.csv``.

The project's scripts on the ECO's final database gave the following figures.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-floorplan``
     - pass, 48.08% starting utilization of a 179.712 x 112.320 um core
   * - ``clock-report``
     - ``clk_line`` 262.6 / 34.5 ps slow, 172.6 / 26.6 ps fast; ``clk_core`` 288.9 / 55.7 ps slow,
       191.1 / 38.3 ps fast (insertion / skew)
   * - ``scan-sim``
     - pass
   * - ``controller-sim``
     - pass on RTL and netlist, 24 captures
   * - ``reset-sim``, ``reset-sim-netlist``
     - pass
   * - ``idle-power``
     - 5.87% in the line-down window (2.243 against 38.232 mW), 5.88% for both mid-frame drops
   * - ``slvt-share``
     - 7.08% of 61,947 cells
   * - ``utilization``
     - 48.08% synthesized, 55.39% after the tree, 55.68% final
   * - ``handoff``, ``layout-units``
     - views written into ``build/handoff_eco1``; placement picture by unit (``img/013_eco1_units.png``)
   * - ``handoff-sdc-check``
     - pass: plain OpenSTA with the hand-off SDCs equals sign-off at every mode and corner (no endpoint over
       0.5 ps)

Not checked
===========

The release's part and the ECO's part of this build ran from two commits of one checkout (``547a8f1``,
then ``341c690`` and ``2ce7862``), not from one ``make signoff`` of a single commit. No file that the
release's flow reads changed between them, and the release's routed database has run 012's SHA-1, but the
whole target at one commit was not run. The time of each part was: synthesis to tree 21 minutes, the
flow's global and detailed route 9 and 60 minutes, finishing 6, the release's ECO round, global route and
detailed route 6, 7 and 68 minutes (10.5 of them held), finishing 6, so 3 hours to the released database; ECO 1's synthesis and cones 2 minutes
(beside the flow), its build 33 minutes (the first attempt 37 minutes until it stopped), its sign-off run
19 minutes beside the scripts. The release's sign-off run took 24 minutes beside the ECO's first attempt.

The fallback in ``flow/eco1.tcl`` that reads DRT-1231 pins from the router's log and routes their nets again
has not run, since the second attempt met no such stop. The trial of the ECO on the flow's own database
was stopped in its second route iteration to free memory, so it gave the cone, placement and fill figures
and the frozen check's counts but no route. The ECO's timing was not repaired, since no mode needed it, so
the ECO rounds of ``flow/eco.tcl`` were not run on it.

The routed layout and the placement by unit of ECO 1's final database are in ``img/013_eco1_final.png`` and
``img/013_eco1_units.png``. The scripts, the ECO's timing report and the hand-off SDC check took 42 minutes
after the ECO's build, beside its sign-off run.
