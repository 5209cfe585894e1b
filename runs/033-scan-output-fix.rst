.. ----------------------------------------------------------------------------
.. 033-scan-output-fix.rst: scan output gates and test muxes, both levels
.. rebuilt
.. ----------------------------------------------------------------------------

=====================================================
Run 33: scan output gates and test muxes, both levels
=====================================================

Run 30's top failed its equivalence proof from placement on. The top's
placement stage gates every scan output with ``test_mode`` at its port, and
it moved every load of the port's net behind the gate. After the slice views
of commit 3cf15e9, chain 3 ended on the register that drives ``lg4_data[24]``,
so that block output came behind the gate too. The placed netlist of run 30
shows the port buffer of the gate driving the log output::

   BUFx4_ASAP7_75t_R scan_port_buffer_3 (.A(scan_gate_out_3_gated),
      .Y(lg4_data[24]));

The gate now taps the chain's net, which keeps its register and all its
loads, and the port moves to a net of its own (commits 068af09 and c420d82).
In the same build the slice's route stage keeps its 5,167 test mux cells
(BIST and bypass mux bits and their select inverters) as they are from the
repair on global routes on (commit 3cd900f), since that repair had rebuilt
three mux bits into two cells each in run 30. The slice's placement and tree
stages are run 30's. Both levels were built at eight threads, the slice
from its route stage and the top from synthesis on the new slice views.

=============================== ====================== =========================
Figure                          Run 30 (3cf15e9)       Run 33 (c420d82)
=============================== ====================== =========================
Slice route, finish (setup)     -0.1 ps, -0.1 ps       +2.3 ps, +2.3 ps
Slice repair stage              +0.4 ps, +10.3 ps hold +1.2 ps, +11.4 ps hold
Slice test logic levels         3 pins at two levels   1 level on every pin
Top synthesis                   36,820 cells           36,849 cells
Top placement                   +18.8 ps               +22.7 ps
Top tree                        +0.4 ps, +0.1 ps hold  +0.6 ps, -1.2 ps hold
Top route (global estimates)    +0.6 ps, -11.9 ps hold +0.5 ps, -3.5 ps hold
Top finish                      -0.8 ps, -0.5 ps hold  +4.4 ps, -3.6 ps hold
Top repair stage                +0.4 ps, +10.0 ps hold +9.4 ps, +14.3 ps hold
Top port buffer steps           21                     0
Top equivalence, routed         NOT-EQUIVALENT         EQUIVALENT
Top sign-off slack check        -1.2 ps setup, +0.1 ps +7.0 ps setup, +9.5 ps
                                hold                   hold (func and mbist)
Flat timing, block ports        -7.4 ps setup at SS    +0.1 ps (``tx_end``)
Flat timing, store inputs       +37.4 ps, +32.9 ps     +28.4 ps, +40.7 ps
Flat clock insertion, skew      637.3 ps, 39.5 / 27.8  629.1 ps, 30.8 / 28.0
SLVT share, slice and top       18.9%, 24.6%           18.4%, 19.4%
Routed cells, slice and top     120,893, --            120,856, 57,233
=============================== ====================== =========================

Router violations and global-route overflow are 0 at both levels. The
equivalence proof of the placed top built on run 30's slice with the same
fix was EQUIVALENT too. Chains (16 x 1,556 to 1,557, 8 x 1,196 to 1,197, 72
traced through the slices), scan shift on the routed netlists (72 of 72),
unknowns after reset and the BIST record (``runs/bist_record.rst``) pass on
these layouts.

Sign-off's slack check of the top (``--only slack -j 2``) read +7.0 ps of
setup at SS and +9.5 ps of hold at FF in func and mbist, and +4.07 ns of
setup and +37.0 ps of hold in shift at SS. Its summary::

   FAIL  slack        66 of 67 items passed, 4150 s
         fail pending/setup/*: nothing fails under the pending row
         plog:slack:setup/*: remove the row
   figures: period_ns=0.74 setup_slack_ns=0.006974 hold_slack_ns=0.00951

The run read the pending list of commit c420d82, and its only failure is
that row, which was then removed (commit cb962e9).

``make ci`` in a fresh clone of commit 0ac9e7c with an empty HOME built the
same layouts (the repair stages' figures agree to the digit) and ended
``ci: 38 passed, 0 failed``.

Still open on these layouts: the top's tree, route and finish stages read
-1.2, -3.5 and -3.6 ps of hold on estimates before the repair stage, listed
in ``signoff/pending``. In the port budget table the top's worst use of the
store inputs at SS is 407.3 ps against the slice's late budget of 400 ps
(flat slack +28.4 ps), and the acknowledge and tracker inputs use 218.0 and
506.4 ps of their 200 and 480 ps.
