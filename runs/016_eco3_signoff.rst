==========================================
Run 016: ECO 3 with scan, signed off
==========================================

Run 016 rebuilt releases 1.1 to 1.3 and ECO 3 from an empty build folder, with ECO 3's two new registers
built as scan flops on the cfg chain, and ran ECO 3's whole sign-off, its release bars and every project
script on the result. It is the first whole sign-off run of ECO 3 with the capture SDC that bounds
``scan_in[31]`` (run 015).

Releases 1.1 to 1.3 again
=========================

The build folder was empty, so ``make signoff-flow``, ``make eco1-flow`` and ``make eco2-flow`` ran again
at 8 threads, with the flow as at commit ``3158463``. The databases came out bit for bit as in runs 014 and 015:

.. code-block:: text

   907396c952ff98c8e149c6bf6d2c5946ccd9a0f8  base/5_2_route.odb
   ae99ca2272a95f2251ebfde925bfb36eddd622d8  base_eco/6_final.odb
   3333683379c49f3ff5b0e14d92e7c3b6f44a4f2c  eco1/6_final.odb
   e139952c8ab34082f014d3ad4a7b1738b27a953d  eco2/6_final.odb

The release took 2 h 22 min, ECO 1 26 min and ECO 2 25 min. Their sign-off runs were not repeated.

Causes and fixes
================

Run 015 left five project scripts failing on ECO 3's database. Their causes, and what changed, are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Script
     - Cause
     - Fix
   * - ``check-floorplan``
     - the ECO built its two new registers as the plain ``DFFHQNx1`` of the patched netlist, on no chain
     - ``flow/functional_eco.tcl`` builds a new register as the ``SDFH`` of its drive and threshold and
       stitches it into the chain of the nearest scan flop of its clock, just ahead of that flop, on the
       same clock leaf and ``SE`` net, and writes the chain list again (RFA Specification, section 15)
   * - ``controller-sim-eco3``, ``controller-sim-resets-low``
     - the targets were given no chain list for ECO 3's database
     - ``ECO3_SIGNED`` passes ECO 3's own ``scan_chains.txt``
   * - ``idle-power``
     - the workload ran the release testbench, whose model expects release 1.3's gap rows after a map change
     - ``make idle-power-eco3`` runs ECO 3's bench from a patched copy of its own
   * - ``spare-map``
     - none in the design. The lines that run 015 recorded (``clusters 0 do not hold the mix of the other
       51``, a register 45.6 um away) are those of ``spare-map-case``, which must fail on its copy with
       clusters removed, and were misread as a failure of ``spare-map``
     - ``ECO3_SIGNED`` points ``spare-map`` at ECO 3's database, which it did not read before

ECO 1 and ECO 2 add no register, so the change to the ECO script leaves their databases as they were (the
digests above).

The ECO
=======

``make eco3-flow`` on ECO 2's database, with the scripts of commit ``5f2babc``, took 26 minutes and gave:

.. code-block:: text

   ECO: new register u_regs.core_map_in_flight$_SDFFE_PN1P_ stitched ahead of u_regs.u_core_status.index_held\[0\]$_SDFFE_PN0P_
   ECO: new register u_regs.u_line_config.config_copy[20]$_DFFE_PP_ stitched ahead of u_regs.u_line_config.config_copy\[18\]$_DFFE_PP_
   [INFO RSZ-0032] Inserted 83 hold buffers.
   ECO: 859 cells added, 732 removed, 1315 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 859 cells added, 732 removed, 1359 nets with new wires
   ecb5134fcfac01850d27d6aab2bf797918bc7be1  eco3/6_final.odb

Chain 30 (cfg) went from 161 to 163 flops and still inverts. Every other chain is unchanged.

Sign-off
========

``signoff run signoff/rfa_eco3.toml -j 8 --record`` (``make eco3-signoff-run``) on that database, in
13 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 128 s
   PASS  constrained  26 of 26 items passed, 646 s
   PASS  gatesim      24 of 24 items passed, 665 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  equiv        6 of 6 items passed, 699 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS rfa_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

With the pending list empty, the release bars, ``signoff run signoff/rfa_eco3.toml -j 8 --release``, which
allow no open item and compare the figures with ``runs/signoff.csv``, gave in 14 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 143 s
   PASS  slack        63 of 63 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 713 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rfa_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The worst slacks (ps) against run 015 are given in the following table.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, run 015
     - Setup, run 016
     - Hold, run 015
     - Hold, run 016
   * - func and capture, SS
     - +7.7
     - +7.0
     - +32.6
     - +32.1
   * - func and capture, FF
     - +185.1
     - +185.2
     - +10.0
     - +8.0
   * - shift, SS
     - +526.2
     - +522.5
     - +32.6
     - +32.1
   * - shift, FF
     - not extracted
     - +721.9
     - +10.0
     - +8.0

``make scan-en-slack`` (added in this run) read the capture SDC of the slow corner with the hand-off views
in plain OpenSTA and gave the worst slack of the ``scan_en`` fall:

.. code-block:: text

   FIGURE scan_en_slack_clk_line_ps 2067.8  at u_ingress.select_data[195]$_DFF_P_/SE
   FIGURE scan_en_slack_clk_core_ps 1959.0  at u_aligner.gen_word_slice[0].candidates[277]$_DFFE_PP_/SE
   FIGURE scan_en_slack_tck_scan_ps 5038.2  at u_regs.u_core_config.config_copy[9]$_DFFE_PP_/SE
   FIGURE scan_en_slack_line_sync_stage1_ps 642.9  at u_clocking.u_controller_line.u_scan_en_sync.stage1$_DFF_P_/D
   FIGURE scan_en_slack_core_sync_stage1_ps 451.4  at u_clocking.u_controller_core.u_scan_en_sync.stage1$_DFF_P_/D
   scan_en_slack: PASS

The script was seen to fail on a folder without views.

The worst setup path is still ``egr_ready`` to ``u_demapper.egr_data[137]``, and the worst hold path at FF
is ``u_ingress.g_capture[1].lane_word[21]`` to ``u_ingress.count_data[85]`` in the line domain, which the
ECO did not touch. Its 2 ps loss against run 015 was not traced. The slack of the two new shift paths into
``SI`` was not pulled out of the report. Every hold endpoint of shift met at both corners.

Scripts
=======

``make eco3-signoff-scripts`` passed every target: ``check-floorplan``, ``clock-report``, ``scan-sim``,
``controller-sim-eco3`` (RTL and netlist, 24 captures of 360 shift cycles), ``reset-sim``,
``reset-sim-netlist``, ``idle-power-eco3``, ``slvt-share``, ``utilization``, ``handoff``, ``layout-units``,
``spare-map``, ``spare-map-case`` and ECO 3's own checks with their failing cases. ``make
eco3-handoff-check`` passed. The figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
   * - ``clk_line`` insertion / skew, slow and fast (ps)
     - 264.7 / 37.3, 174.4 / 28.1
   * - ``clk_core`` insertion / skew, slow and fast (ps)
     - 289.4 / 55.9, 191.3 / 38.2
   * - Line-down power against full load
     - 5.87% (5.88% for both mid-frame drops)
   * - SLVT share
     - 7.12%
   * - Utilization, start and final
     - 48.08%, 56.26%
   * - Spares
     - 56 clusters, 896 free, worst register 19.74 um from a complete cluster
   * - Static IR drop
     - 1.33% VDD, 1.33% VSS (estimate: typical-only SRAM view)
   * - ECO size
     - 859 added (776 of the cones, 83 hold buffers), 732 removed, none resized or moved, 2118 nets rerouted

.. image:: img/016_eco3_units.png
   :alt: Placement by unit with the spare clusters, and the routed layout of ECO 3

Mutants
=======

ECO 3's sign-off run caught 26 of 30 mutants (15 of 20 in control). Six survivors are those of the
release's table (RFA Specification, section 16). Three are new, and no bench test was added for them. The
pulse start of the line controller held at 1, and the inverted busy term in the core's map transfer, each
fail the project's own checks on a mutated copy of ECO 3's RTL, which ``make controller-sim-mutant`` and
``make map-order-sim-mutant`` now run (the second failed 38 of 15,989 runs, with the line held and rows
read with another map). The origin term of the tracker's frame-length load held at 0 is taken as equivalent
from reading the RTL, without a proof.

Not run
=======

The metal-only trial on ECO 2's database was not run again. ``make signoff`` was not run as one command:
its parts ran one after the other from the same checkout, as listed above.
