==========
RTL Freeze
==========

The RTL is frozen at the content of commit ``437b025``: ``rtl/``, ``model/`` and ``design.json``, with
``ALIGN_OFFSETS`` at 16. The freeze was declared after run 008, the first routed block with a whole sign-off
run. None of its misses (``signoff/pending``) lies in the RTL. Setup closes in every mode with at least
39.9 ps, and the hold, slew, port-buffer, tree and DRC misses belong to the constraints, the flow and the
grid. The one failing bench item, the scan run of ``gatesim`` on the final netlist, lies in the bench.

From the freeze on, CI runs coverage with the bench and the mutants, and an RTL change needs a reason from
a report, a review or a failing test, named in its commit.
