=================================
Run 015: ECO 3 on release 1.3
=================================

Run 015 rebuilt releases 1.1, 1.2 and 1.3 from a clean clone and built ECO 3 on the final database of
release 1.3. ECO 3 mends six faults: the first edge of a reset missed port registers behind a closed
root gate, a cfg reset rebuilt words in the pipeline with the defaults, a fast reset let the status
snapshot change while cfg could capture it, a frame-map change read buffered rows of the old map with
the new one (RFA Design Review, E7), the test sequence held every reset asserted, and sign-off did not time
the fall of ``scan_en``.

Releases 1.1 to 1.3 again
=========================

The clone (commit ``e4cfc74``) reproduced the databases of run 014 bit for bit, at 8 threads:

.. code-block:: text

   907396c952ff98c8e149c6bf6d2c5946ccd9a0f8  base/5_2_route.odb
   ae99ca2272a95f2251ebfde925bfb36eddd622d8  base_eco/6_final.odb
   3333683379c49f3ff5b0e14d92e7c3b6f44a4f2c  eco1/6_final.odb
   e139952c8ab34082f014d3ad4a7b1738b27a953d  eco2/6_final.odb

The release took 2 h 36 min, ECO 1 29 min and ECO 2 26 min. Their sign-off runs were not repeated.

The change
==========

``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch`` hold the change and its tests, which fail on release
1.3 and pass on ECO 3: ``make eco3-bench-release13`` (eight runs fail: the egress or the register port not
low at the first edge of a reset, words of removed OTUC columns after a cfg reset, and the gap row of the
flush), ``make status-link-sim-release13`` (the word taken again at 155.5 ns, 0.5 ns before cfg captures
it), ``make map-order-sim-release13`` (rows read under another map in 13,813 of 15,989 runs) and
``make controller-sim-resets-low``. A review of the patch (RFA Design Review, ECO 3) found that the first
release of the line's hold, a core toggle, could leave the line held for good (E8) or release it early
(E9); cfg now releases it. Two more faults came up in the bench and by reading (E10, E11).

The ECO
=======

The cone list names the registers whose next state changes, six clock-gate enable pins and two new
registers (``flow/eco3.mk``). The first build stopped in detailed routing with DRT-1231 on the ``SE`` pin
of ``u_regs.u_line_status.u_request_sync.stage1``; its net went into ``flow/eco3_reroute.txt``. The second
database (``e0b5e95f``) failed sign-off on port buffers (new cells wired to 25 input ports ahead of their
buffers), on hold from ``scan_in[31]`` in capture (-5.5 ps) and on two ``scan_en`` crossing rows that match
nothing. The cone script now takes the net behind each port buffer, and the capture SDC bounds
``scan_in[31]`` into the at-speed bits as an asynchronous input, which the controller simulation checks.
The third build (commit ``4259499``) gave:

.. code-block:: text

   [INFO RSZ-0032] Inserted 84 hold buffers.
   ECO: 860 cells added, 732 removed, 1314 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 860 cells added, 732 removed, 1360 nets with new wires
   1ff3478cd0bcb2d21ac86a8cba82d93e07246a63  eco3/6_final.odb

The build took 28 minutes.

Sign-off of ECO 3
=================

``signoff run signoff/rfa_eco3.toml -j 8 --record`` on that database gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        10 of 10 items passed
   FAIL  constrained  25 of 26 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut: scan_in[31]
   SIGNOFF FAIL rfa_eco3 (not signed off): 27 passed; failed: constrained

The ``constrained`` item came from the hold check dropped on ``scan_in[31]`` without a bound. The capture
SDC now bounds it by one ``tck_scan`` period, and sign-off's timing checks were run again on the same
database: ``signoff run signoff/rfa_eco3.toml --only constrained,slack,exceptions,sdc`` gave
``PASS constrained 26 of 26``, ``PASS slack 63 of 63``, ``PASS exceptions``, ``PASS sdc`` (SIGNOFF
PARTIAL). A whole sign-off run with the bounded SDC was not run, so ECO 3 is not signed off.

The worst slacks (ps) against release 1.3 (run 014) are given in the following table.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.3
     - Setup, ECO 3
     - Hold, 1.3
     - Hold, ECO 3
   * - func and capture, SS
     - +7.8
     - +7.7
     - +33.1
     - +32.6
   * - func and capture, FF
     - +185.6
     - +185.1
     - +9.2
     - +10.0
   * - shift, SS
     - +513.5
     - +526.2
     - +33.1
     - +32.6

The capture mode now times ``scan_en`` to every ``SE`` pin and root gate (RFA Integration Notes, section
4.1), and every endpoint met. Its own worst slack was not pulled out of the report.

Figures: 860 cells added, 732 removed, none resized or moved, 2107 nets rerouted; 63,057 placed cells;
utilization 56.26%; IR drop 1.33%; latency 18.29 cycles at the workload, 23.83 worst; throughput 442.4 Gb/s;
mutants 86.7% (75.0% in control). ``make clock-report``: ``clk_line`` 263.4 / 35.2 ps slow, 173.2 / 27.3 ps
fast, ``clk_core`` 289.2 / 55.7 ps slow, 191.2 / 38.1 ps fast. SLVT 7.12%. The hand-off SDC check passed.

.. image:: img/015_eco3_units.png
   :alt: Placement by unit with the spare clusters, and the routed layout of ECO 3

Scripts that failed
===================

``make eco3-signoff-scripts`` on ECO 3's database failed in five targets, none of them traced further:

* ``check-floorplan``: the two new registers are plain flops on no chain (``is not a scan flop``).
* ``controller-sim-eco3`` and ``controller-sim-resets-low``: ``scan_chains.txt not found``, since the
  target's default chain file is not set for the ECO's database (a wiring fault of the target).
* ``idle-power``: the workload on the netlist reads the release's testbench, whose model expects one gap
  row less after a map change (``GAP_ROWS reads 4, expected 3``).
* ``spare-map``: ``clusters 0 do not hold the mix of the other 51``, and a register 45.6 um from a complete
  cluster. Which spares the ECO changed was not looked at.

``status-link-sim``, ``map-order-sim`` and their failing cases, ``scan-sim``, ``reset-sim``,
``reset-sim-netlist``, ``clock-report``, ``slvt-share``, ``utilization``, ``handoff`` and ``layout-units``
passed. The metal-only trial was not run again.
