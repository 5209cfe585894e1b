.. ----------------------------------------------------------------------------
.. 044-top-signoff.rst: the top's whole sign-off run of run 43's top, partial
.. ----------------------------------------------------------------------------

==========================================================
Run 44: the top's whole sign-off of run 43's top, partial
==========================================================

``signoff run signoff/plog.toml --record -j 6`` on commit d1c6598, on run
43's top (commit c4e3506) with run 37's slice, in the build folder that
holds the slice's passing whole run 41. It started at 07:26. This record
was written at 12:56, while the run was in its constraint audit, and the
run was then stopped with the working session, so it has no verdict.
The checks that had ended are listed here, each with its time from the
start::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 151 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 739 s
   PASS  bench        16 of 16 items passed, 774 s
   PASS  rtl          7 of 7 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 1812 s
   PASS  power        4 of 4 items passed, 3495 s
   PASS  mutants      2 of 2 items passed, 3522 s
   PASS  placement    4 of 4 items passed, 3522 s
   PASS  grid         7 of 7 items passed, 6537 s
   PASS  lvs          7 of 7 items passed, 7103 s
   PASS  crossings    13 of 13 items passed, 8120 s
   PASS  macros       11 of 11 items passed, 9069 s
   PASS  ir           2 of 2 items passed, 9693 s
   PASS  parasitics   3 of 3 items passed, 10244 s
   PASS  electrical   19 of 19 items passed, 10246 s
   PASS  slack        66 of 66 items passed, 10250 s
   PASS  corners      14 of 14 items passed, 10250 s
   PASS  drc          3 of 3 items passed, 10857 s

No check had failed. Frozen, rebuilt and antenna are not applicable. The
mutation check's survivors are top 8, 9 and 93, as in run 40. Routing,
levels, goals, the constraint audit (clocks, sdc, constrained,
exceptions) and the record had not ended. Before this run, DRC, routing
and macros had last passed at the top in run 21 (release 1.0), and LVS in
run 35.

The run's heavy tools went one at a time for most of it. DRC's windows
held five of the six jobs from about 08:10 to 10:38, the timing sessions
of the three modes and corners ran in turn beside them, and the routing
check's strips (six at a first tile size, then a second size) ran one
at a time between the constraint audit's modes, which also ran one after
another: mbist from 10:19 to 11:23, shift from 11:26 to 12:33, and func
from 12:33. Run 42's audit took 78 minutes for func. At that pace the
whole run needs about seven hours, longer than a working session here.

The checks that the whole run had not ended were run alone with
``--only``, each with a folder of its own, on the same layout:

=================== ============================================================ ========
Checks              Result                                                       Time
=================== ============================================================ ========
goals, bench,       PASS, goals 3 of 3: die 297,500 um2, MBIST 1,285 cycles,     400 s
placement           release latency 8 cycles
levels              PASS, 1 of 1 (also in run 43)                                111 s
routing             PASS, 6 of 6, wire length 1,086,100 um                       3,337 s
=================== ============================================================ ========

The constraint audit passed on run 42's layout, which differs from run
43's by one buffer and three resized cells (run 42's record).
