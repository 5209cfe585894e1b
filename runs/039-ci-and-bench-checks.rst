.. ----------------------------------------------------------------------------
.. 039-ci-and-bench-checks.rst: continuous integration and bench checks
.. ----------------------------------------------------------------------------

=================================================
Run 39 and 40: CI and the bench's sign-off checks
=================================================

Run 39 is ``make ci`` (``.ci/run``) in a fresh clone of commit 8aaddf0 with
an empty HOME and build folder, at eight threads. Its layouts are those of
run 37, which it builds again: both routed netlists hash alike to run 37's,
and the repair stages read the same figures. It ended::

   ci: 39 passed, 0 failed

in about 72 minutes, with the own checks (flat clock insertion 646.2 ps,
skew 35.9 ps over the block and 27.5 ps within a slice, SLVT 20.9% and
21.0%, chains, scan shift, unknowns after reset, test logic levels), flat
timing, the checks on bad inputs and both equivalence proofs passing.

An earlier clone of commit 4fdfe5d stopped at the own checks, since the
four-state check of unknowns after reset did not declare the slice's new
inputs ``trk_persist`` and ``cfg_restart`` (fixed in commit 8aaddf0). Its
mutation check left these survivors, against which the bench of commits
c5049f0 and 8826c89 was written:

===== ======= ===================================================== ====================================
Level Mutant  Fault                                                 Outcome
===== ======= ===================================================== ====================================
slice 91      ``plan_swap_ok`` inverted in the coalescer            caught by the review run's opening
                                                                    behind a parked fetch (8826c89)
slice 94      ``spill_wanted`` stuck at 0 in the writeback          caught in run 40 (review run)
top   93      the parking branch of ``alloc_park`` stuck at 0       timing only: the store waits a few
                                                                    cycles longer on a bank that the
                                                                    drain reads, which the Logger
                                                                    interface specification, section
                                                                    2.2, allows
top   107     the bank block of ``fetch_ok`` stuck at 1             caught in run 40 (review run's round
                                                                    robin of six lines of one bank,
                                                                    c5049f0)
===== ======= ===================================================== ====================================

Slice 27 and 108 and top 8 and 9 survived as in run 36 (108 was 106 there),
equivalent by the reasoning of that run's record. The new review checks
use lines that share one bank. The bench's earlier "five lines of one
bank" used lines 0, 4, 8, 12 and 16, which lay in two banks, because the
redo banks of successive openings do not take the banks in turn.

Run 40 is sign-off's bench, coverage and mutation checks (``--only
bench,mutants,coverage -j 4``) of both levels on commit f25f0e5, whose RTL is
that of run 37 and whose bench holds those checks. Its results are listed
in this table.

===== ============== =================== ======================
Level Bench          Coverage            Mutants (all, control)
===== ============== =================== ======================
slice 15 of 15 pass  100% lines,         29/30, 19/20
                     100% branches
top   16 of 16 pass  99.9% lines,        28/30, 19/20
                     99.7% branches
===== ============== =================== ======================

In run 40 the survivors are slice 27 and 108 and top 8, 9 and 93, each
with the outcome above.
