===================
Release 1.0 record
===================

Release 1.0 of the ``rfa`` block is **not signed off**. It is the build of run 010, ``make signoff`` at
commit ``63f9de8`` on a clean checkout, and its hand-off views were written from that build's final
database (variant ``base_eco``). The open item is the slew of one ``scan_en`` branch net after the ECO
route, listed in ``signoff/pending`` with its best figure and cause.

Verdict
=======

``signoff run signoff/rfa.toml -D variant=base_eco -j 6 --release`` gave the following verdict. The
release bars allow no open item, so the listed slew miss fails the release. The ``record`` check, which
the sign-off run of ``make signoff`` wrote, passes here.

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 463 s
         fail slew/func/SS: 60 pins over; worst u_aligner.gen_bit_slice[0].word_pair[127]$_DFF_P_/SE 0.5629 ns (at most 0.32) [open: ...]
   PASS  slack        63 of 63 items passed, 465 s
   SIGNOFF FAIL rfa (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Targets
=======

Every target against its measured figure is given in the README's table of targets and results, from
run 010. The one target missed is electrical: 60 pins over the 320 ps slew limit at SS (worst 562.9 ps)
on the final database, against 11 pins at 324.4 ps on the flow's own route before the ECO round. Setup
closes in every mode at +25.5 ps (SS) and hold at +6.2 ps (FF). The 4 x 100GbE latency meets 24 cycles at
the defaults (23.83) and is a listed miss at two other frame maps (24.85 and 24.90 cycles, RFA
Specification, section 12.3).

Hand-off views
==============

``make handoff`` in run 010 wrote the following views into ``build/handoff``.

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
the kit's Liberty of its corner, and compared it with the sign-off run of run 010:

.. code-block:: text

   mode     corner      setup   signoff   diff       hold   signoff   diff
   func     SS        25.5      25.5   -0.0       30.1      30.1    0.0
   shift    SS       515.2     515.2   -0.0       30.1      30.1    0.0
   capture  SS        25.5      25.5   -0.0       30.1      30.1    0.0
   func     TT       145.1     145.1   -0.0       15.2      15.2    0.0
   shift    TT       644.0     644.0    0.0       15.2      15.2   -0.0
   capture  TT       145.1     145.1    0.0       15.2      15.2   -0.0
   func     FF       208.0     208.0    0.0        6.2       6.2   -0.0
   shift    FF       716.2     716.2    0.0        6.2       6.2    0.0
   capture  FF       208.0     208.0    0.0        6.2       6.2   -0.0
   PASS: hand-off SDC check (slack in ps)

The placement by unit beside the routed layout of the released database shows the data flow from the
south ingress through the SRAM row to the north egress.

.. image:: img/010_units.png
   :width: 700
