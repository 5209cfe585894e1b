.. ----------------------------------------------------------------------------
.. 035-top-signoff.rst: the top's whole sign-off run, unfinished
.. ----------------------------------------------------------------------------

=========================================
Run 35: the top's whole sign-off, partial
=========================================

``signoff run signoff/plog.toml --record -j 6`` in a worktree of commit
cb962e9 (the top's pending row of setup removed), on run 33's top in the
build folder of run 34, started at 04:29 while the slice's run still had
its constraint audit to finish. The bench and mutation checks ran on the
bench of commit cb962e9, before the changes of run 36.

This record was written while the run was still going, and the run ends
with the working session, so it has no verdict. The checks that had ended
by then are listed here, each with its time from the start::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 150 s
   PASS  structure    7 of 7 items passed, 163 s
   PASS  design       14 of 14 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  rtl          7 of 7 items passed, 688 s
   PASS  bench        16 of 16 items passed, 770 s
   PASS  coverage     3 of 3 items passed, 846 s
   PASS  gatesim      24 of 24 items passed, 1445 s
   PASS  placement    4 of 4 items passed, 2759 s
   PASS  mutants      2 of 2 items passed, 3820 s
   PASS  grid         7 of 7 items passed, 5440 s
   PASS  lvs          7 of 7 items passed, 6526 s
   PASS  crossings    13 of 13 items passed, 7094 s
   PASS  parasitics   3 of 3 items passed, 8215 s
   PASS  electrical   19 of 19 items passed, 8218 s
   PASS  slack        66 of 66 items passed, 8221 s
   PASS  corners      14 of 14 items passed, 8223 s

No check had failed. The slack check passed all 66 items. The power, IR,
DRC, routing, macros and levels checks and the constraint audit (clocks,
sdc, constrained, exceptions), which had begun two minutes before, had not
ended. The top has 4,881 ports against the slice's
1,709, and the slice's audit took up to 1 h 50 min a mode at ``patience =
3`` (run 34), so the top's audit may outrun its 180 minutes. Sign-off's
slack check of the same top passed in every mode and corner (run 33).
