.. ----------------------------------------------------------------------------
.. 034-slice-signoff.rst: the slice's whole sign-off run, SIGNOFF PASS
.. ----------------------------------------------------------------------------

=========================================================
Run 34: the slice's whole sign-off, SIGNOFF PASS
=========================================================

``signoff run signoff/plog_slice.toml --record -j 6`` in a worktree of
commit c420d82, on run 33's slice (built at eight threads; its placement and
tree stages come from run 30's empty build folder, and CI rebuilt the same
slice from an empty folder). It ran from 01:50 for 4 h 17 min and ended
``SIGNOFF PASS plog_slice: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable. The constraint audit, which timed
out at 60 minutes in run 29, finished in every mode within the 180 minutes
of ``patience = 3``.

Excerpt of the run's summary::

   PASS  slack        54 of 54 items passed, 3771 s
   PASS  ir           2 of 2 items passed, 5972 s
   PASS  drc          3 of 3 items passed, 7352 s
   PASS  mutants      2 of 2 items passed, 7954 s
   PASS  exceptions   3 of 3 items passed, 15181 s
   PASS  clocks       15 of 15 items passed, 15186 s
   PASS  constrained  26 of 26 items passed, 15188 s
   PASS  sdc          29 of 29 items passed, 15194 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=51560 power_mw=134.39 period_ns=0.74
            setup_slack_ns=0.004179 hold_slack_ns=0.008691
            timed_endpoints=1.7502e+05 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS plog_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures are listed in this table, against run 29 (layout of commit
c4ed255).

=============================== ====================== ======================
Figure                          Run 29                 Run 34
=============================== ====================== ======================
Verdict                         SIGNOFF FAIL, 23 pass  SIGNOFF PASS, 28 pass
Setup, hold (sign-off)          +1.9 ps, +8.3 ps       +4.2 ps, +8.7 ps
Die area                        51,560 um2             51,560 um2
Power (TT, workload)            134.8 mW               134.4 mW (estimate)
IR drop                         1.24% VDD, 1.42% VSS   1.23% VDD, 1.44% VSS
Coverage, lines and branches    99.8%, 99.8%           99.8%, 99.8%
Mutants, all and control        27 of 30, 18 of 20     27 of 30, 18 of 20
Constraint audit                timed out              passed
=============================== ====================== ======================

The power and IR figures rest on the macros' typical-only views, and DRC
ran on 106 of the die's 529 windows, as the run notes. The bench and
mutation checks ran on the bench of commit c420d82. The mutants that
survived are 8, 11, 27 (all) and 92, 106 (control); the bench of commit
ee41d51 catches 8 and 11 (run 36). The figures went to ``runs/signoff.csv``
(the slice's rows).
