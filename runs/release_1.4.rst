===================
Release 1.4 record
===================

Release 1.4 of the ``rfa`` block is release 1.3 with ECO 3, built in run 016 (`Run 016 <016_eco3_signoff.rst>`_)
on the final database of release 1.3. ECO 3 mends six faults of release 1.3 (RFA Design Review, ECO 3): a
reset now reaches the port registers behind a closed root gate on its first edge, a cfg reset keeps the frame
map of the fast domains until the defaults land, the status snapshot cannot change while cfg may capture it,
a frame-map change never reads rows of the old map with the new one (E7), the test sequence holds the reset
ports high, and the capture mode times the fall of ``scan_en``. Its two new registers are scan flops on
chain 30.

Verdicts
========

ECO 3's database (SHA-1 ``ecb5134f``) gave ``SIGNOFF PASS rfa_eco3: 29 passed`` with
``signoff/rfa_eco3.toml --record``, which wrote the ``rfa_eco3`` rows of ``runs/signoff.csv``. The release
bars, ``signoff run signoff/rfa_eco3.toml -j 8 --release``, which allow no open item and compare the figures
with that file, then gave the following verdict in 14 minutes.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 143 s
   PASS  slack        63 of 63 items passed, 199 s
   PASS  clocks       27 of 27 items passed, 655 s
   PASS  equiv        6 of 6 items passed, 713 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rfa_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script passed on ECO 3's final database (`Run 016 <016_eco3_signoff.rst>`_), and the pending
list is empty. Releases 1.1 to 1.3 were rebuilt bit for bit in the same run; their sign-off runs were not
repeated.

Run 017 (`Run 017 <017_make_signoff.rst>`_) rebuilt every release with ``make signoff`` from a fresh clone,
with the same digests and every sign-off run and script passing. Two tests were then added to ECO 3's bench
for mutants that run 016 left, and ECO 3's sign-off gave ``SIGNOFF PASS rfa_eco3: 29 passed`` and the release
bars ``SIGNOFF PASS rfa_eco3: 30 passed`` again on the same database, with 27 of 30 mutants caught (16 of 20
in control).

Targets
=======

Every target against its measured figure is given in the README's table of targets and results, from run
016. Setup closes in every mode at +7.0 ps (SS) and hold at +8.0 ps (FF). Clock insertion and skew are
264.7 / 37.3 ps (``clk_line``) and 289.4 / 55.9 ps (``clk_core``) at the slow corner. Line-down power is
5.87% of full load and the SLVT share 7.12% of the cells. The bench's worst latency over every run is 23.83
cycles.

Slack before and after
======================

Worst slack by mode and corner, from the sign-off runs of release 1.3 (run 014) and release 1.4 (run 016),
is given in the following table (ps, output paths included).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, release 1.3
     - Setup, release 1.4
     - Hold, release 1.3
     - Hold, release 1.4
   * - func and capture, SS
     - +7.8
     - +7.0
     - +33.1
     - +32.1
   * - func and capture, TT
     - +123.0
     - +122.5
     - +20.0
     - +20.0
   * - func and capture, FF
     - +185.6
     - +185.2
     - +9.2
     - +8.0
   * - shift, SS
     - +513.5
     - +522.5
     - +33.1
     - +32.1
   * - shift, TT
     - +643.0
     - +648.9
     - +20.0
     - +20.0
   * - shift, FF
     - +715.4
     - +721.9
     - +9.2
     - +8.0

Hand-off views
==============

``make handoff`` on variant ``eco3`` wrote the views of ECO 3's final database into ``build/handoff_eco3``:
``rfa.gds``, ``rfa.lef``, ``rfa.v``, ``rfa_pg.v``, ``rfa.def``, ``rfa.spef``, ``rfa_slow.lib`` and
``rfa_fast.lib``, and the stand-alone SDCs ``rfa_{func,shift,capture}_{ss,tt,ff}.sdc``, the capture SDCs
written from ``constraints/rfa_capture_eco3.sdc``. ``make eco3-handoff-check`` compared them with ECO 3's
sign-off run:

.. code-block:: text

   mode     corner      setup   signoff   diff       hold   signoff   diff
   func     SS         6.9       7.0    0.0       32.1      32.1    0.0
   shift    SS       522.5     522.5    0.0       32.1      32.1    0.0
   capture  SS         6.9       7.0   -0.0       32.1      32.1    0.0
   func     FF       185.2     185.2    0.0        8.0       8.0    0.0
   shift    FF       721.9     721.9    0.0        8.0       8.0    0.0
   capture  FF       185.2     185.2    0.0        8.0       8.0    0.0
   PASS: hand-off SDC check (slack in ps)

``make scan-en-slack`` on the same views gave the worst slack of the ``scan_en`` fall in capture at SS:
2067.8 ps (line), 1959.0 ps (core), 5038.2 ps (cfg), and 642.9 ps and 451.4 ps at the line and core
synchronizers. What changed for the integrator and the DFT owner is given in the RFA Integration Notes,
section 10.

Open
====

Outside the operating range (more than 10 pad words, or fewer than 2 OTUC columns) the latency exceeds 24
cycles, as the RFA Specification, section 12.3, states with its formula. Setup at SS closes with 7.0 ps on
the ``egr_ready`` input. Run 016 left three mutants of ECO 3's patched copy that the bench did not catch.
Since run 017 the bench catches two of them, and the third is proved equivalent in functional mode only
(RFA Specification, section 16). The metal-only trial was not run again in run 016; run 017's
``make signoff`` ran it and it passed.
