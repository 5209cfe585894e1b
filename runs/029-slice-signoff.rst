.. ----------------------------------------------------------------------------
.. 029-slice-signoff.rst: the slice's whole sign-off run on the outline of
.. commit c4ed255
.. ----------------------------------------------------------------------------

=================================================
Run 29: the slice's whole sign-off, commit c4ed255
=================================================

``signoff run signoff/plog_slice.toml --record -j 6`` in a clone of commit
50c42bd (the slice's layout inputs are those of commit c4ed255), on the
slice of run 27 built at eight threads in an empty build folder. It ran for
2 h 49 min and ended ``SIGNOFF FAIL`` with 23 checks passed.

Excerpt of the run's summary::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid, equiv, coverage, bench, crossings, lvs, parasitics,
         electrical, slack (54 of 54), corners, power, rtl, ir, macros,
         gatesim, routing, drc, mutants
   ERROR sdc          0 of 1 items passed, 10142 s
         error run: openroad had not finished after 60 minutes
   ERROR exceptions, constrained, clocks: the same run
   FAIL  goals        4 of 5 items passed
         fail pending/die_area_um2: nothing fails under the pending row
         plog_slice:goals:die_area_um2: remove the row
   figures: die_area_um2=51560 power_mw=134.78 period_ns=0.74
            setup_slack_ns=0.001874 hold_slack_ns=0.008267

=============================== ==========================================
Figure                          Run 29
=============================== ==========================================
Setup, hold (sign-off)          +1.9 ps, +8.3 ps
Die area                        51,560 um2 (goal 51,600 um2): met
Power (TT, workload)            134.8 mW (estimate)
IR drop                         1.24% VDD, 1.42% VSS (at most 1.5%)
Coverage, lines and branches    99.8%, 99.8%
Mutants, all and control        27 of 30, 18 of 20; survivors 8, 11, 27
                                (all), 92, 106 (control)
=============================== ==========================================

The die area goal is met; the goals check failed only on the pending row
that still listed the old miss, which is now removed. The checks clocks,
sdc, constrained and exceptions share one constraint audit for each mode,
which walks each port's delays in turn. In func mode at SS it had covered
the slice's 1,709 ports once and 923 of them a second time when the tools'
60 minute time-out ended it, and mbist and shift ended the same way. The
configurations now set ``patience = 3`` (commit 186743b). These four checks
passed on the slice of commit 5aedc1d in run 23, whose constraints set the
same port delays.

The figures that this run wrote to its clone's ``runs/signoff.csv`` lack
the audit's figures (timed and excepted endpoints, exceptions) and were not
committed; the committed record stays that of run 23.
