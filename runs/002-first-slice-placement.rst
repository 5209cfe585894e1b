.. ----------------------------------------------------------------------------
.. 002-first-slice-placement.rst: first placement of the full slice
.. ----------------------------------------------------------------------------

=====================================
Run 2: first placement of the slice
=====================================

The first full slice (the working copy that became commit 3938ca2) was
synthesized and placed on the designed floorplan at 740 ps, slow corner,
ideal clock, with scan flops swapped in and 16 chains stitched. The results
are listed in this table.

=========================== ===============================
Figure                      Value
=========================== ===============================
Synthesized cells           91,127 (22,359 registers)
Placed instances            109,322 (taps included)
Core                        219.0 um square
Utilization                 63.9% (62% at the floorplan)
Worst setup slack           -78.1 ps
Total negative slack        -121 ns (about 2,300 endpoints)
SLVT share                  15.9%
Scan chains                 16 of 1,397 to 1,398 flops
=========================== ===============================

The worst path ran from ``u_txn_state.end_current`` to the drain's start
position, about 30 levels of logic, followed by ``u_drain.tail`` to
``u_drain.bound_sum`` and the drain epoch into ``u_log_buffer.ready_owner``
through nets of fanout 50. These are RTL paths that the flow cannot close.

A probe of the placed database with ``check_setup`` found 22,387
unconstrained endpoints, every scan-enable pin, because ``scan_en`` had no
input delay in the layout constraints. That became the first failure of the
flow gate (``scripts/flow_gate.py``), and a stored copy of the report is the
gate's bad input in ``tests/cases/flow_gate_bad``. ``scan_en`` was given an
input delay (commit 348936a).

The cell count is 41% above the planned 65,000, within sign-off's bar of 1.5
times the locked 130,000. The slice was placed at a 219 um side in place of
the planned 193 um.
