.. ----------------------------------------------------------------------------
.. 041-slice-signoff.rst: the slice's whole sign-off run, SIGNOFF PASS
.. ----------------------------------------------------------------------------

==================================================
Run 41: the slice's whole sign-off, SIGNOFF PASS
==================================================

``signoff run signoff/plog_slice.toml --record -j 6`` in a worktree of
commit 259d700, on run 37's slice (built from commit 4fdfe5d at eight
threads; CI built the same slice in run 39). It ran from 23:13 for 4 h
50 min, partly beside the top's ``--only`` checks of runs 42 and 43, and
ended ``SIGNOFF PASS plog_slice: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable. The constraint audit
took the longest, with its shift mode last, and ended within ``patience =
3``.

Excerpt of the run's summary::

   PASS  slack        54 of 54 items passed, 5309 s
   PASS  drc          3 of 3 items passed, 7196 s
   PASS  mutants      2 of 2 items passed, 7808 s
   PASS  clocks       15 of 15 items passed, 17386 s
   PASS  sdc          29 of 29 items passed, 17392 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=51438 power_mw=91.106 period_ns=0.74
            setup_slack_ns=0.004631 hold_slack_ns=0.010264
            timed_endpoints=1.7492e+05 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS plog_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures are listed in this table, against run 34 (the slice of commit
c420d82, before the RTL repairs of run 37).

=============================== ====================== ======================
Figure                          Run 34                 Run 41
=============================== ====================== ======================
Verdict                         SIGNOFF PASS, 28 pass  SIGNOFF PASS, 28 pass
Setup, hold (sign-off)          +4.2 ps, +8.7 ps       +4.6 ps, +10.3 ps
Die area                        51,560 um2             51,438 um2
Power (TT, workload)            134.4 mW (estimate)    91.1 mW (estimate),
                                                       macros 46.3 mW
IR drop                         1.23% VDD, 1.44% VSS   1.24% VDD, 0.58% VSS
Coverage, lines and branches    99.8%, 99.8%           100%, 100%
Mutants, all and control        27 of 30, 18 of 20     29 of 30, 19 of 20
Run time                        4 h 17 min             4 h 50 min
=============================== ====================== ======================

Run 34 took each macro's power from the kit's Liberty views, and run 41
counts each at the requirements' estimate from views without power, so
the power figures differ by that. The power and IR figures rest on the
macros' typical-only views, and DRC ran on 106 of the die's 529 windows,
as the run notes. The surviving mutants are 27 (all) and 108 (control),
the two of run 40. The figures went to ``runs/signoff.csv`` (the slice's
rows).
