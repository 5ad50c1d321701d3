===================
Release 1.1 record
===================

Release 1.1 of the ``rfa`` block is **signed off**. It is the build of run 012, ``make signoff`` on a
clean checkout (started at commit ``7dc884f``, signed off at ``e70372f``), and its hand-off views were
written from that build's final database (variant ``base_eco``). It replaces release 1.0, whose slew miss
after the ECO route run 011 closed. ``signoff/pending`` is empty.

Verdict
=======

``signoff run signoff/rfa.toml -D variant=base_eco -j 8 --release --out build/signoff/release``, run on
that checkout after ``make signoff``, gave the following verdict. The release bars allow no open item, and
the ``record`` check compares the figures with ``runs/signoff.csv``, which the sign-off run of
``make signoff`` wrote.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 553 s
   PASS  slack        63 of 63 items passed, 555 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  clocks       27 of 27 items passed, 1176 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rfa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Targets
=======

Every target against its measured figure is given in the README's table of targets and results, from
run 012. Setup closes in every mode at +8.2 ps (SS) and hold at +9.7 ps (FF). The 4 x 100GbE latency
meets 24 cycles at the defaults (23.83) and exceeds it at two other frame maps (24.85 and 24.90 cycles),
which the RFA Specification lists in section 12.3.

Hand-off views
==============

``make handoff`` in run 012 wrote the following views into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``rfa.gds``
     - layout, with the SRAM cells left empty as the kit ships them
   * - ``rfa.lef``
     - abstract: outline, pins on their edges, supply pins, obstructions
   * - ``rfa.v``, ``rfa_pg.v``
     - netlist without and with supply pins
   * - ``rfa.def``, ``rfa.spef``
     - placed and routed design, extracted parasitics
   * - ``rfa_slow.lib``, ``rfa_fast.lib``
     - timing views, each written with its corner alone (estimates where they rest on the typical-only
       SRAM view)
   * - ``rfa_{func,shift,capture}_{ss,tt,ff}.sdc``
     - stand-alone constraints per mode and corner

Hand-off SDC check
==================

``make handoff-sdc-check`` read each hand-off SDC once in plain OpenSTA with ``rfa.v``, ``rfa.spef`` and
the kit's Liberty of its corner, and compared it with the sign-off run of run 012:

.. code-block:: text

   mode     corner      setup   signoff   diff       hold   signoff   diff
   func     SS         8.2       8.2   -0.0       32.9      32.9   -0.0
   shift    SS       513.7     513.7   -0.0       32.9      32.9    0.0
   capture  SS         8.2       8.2   -0.0       32.9      32.9   -0.0
   func     TT       123.6     123.6    0.0       20.0      20.0    0.0
   shift    TT       643.1     643.1   -0.0       20.0      20.0    0.0
   capture  TT       123.6     123.6   -0.0       20.0      20.0    0.0
   func     FF       185.8     185.8    0.0        9.7       9.7   -0.0
   shift    FF       715.5     715.5    0.0        9.7       9.7    0.0
   capture  FF       185.8     185.8    0.0        9.7       9.7    0.0
   PASS: hand-off SDC check (slack in ps)

The placement by unit beside the routed layout of the released database shows the data flow from the
south ingress through the SRAM row to the north egress.

.. image:: img/012_units.png
   :width: 700
