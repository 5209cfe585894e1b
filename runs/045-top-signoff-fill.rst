.. ----------------------------------------------------------------------------
.. 045-top-signoff-fill.rst: the top's whole sign-off run of run 43's top,
.. stopped, and why its layout tool sessions ran one at a time
.. ----------------------------------------------------------------------------

=====================================================================
Run 45: the top's whole sign-off of run 43's top, stopped, and fill
=====================================================================

``signoff run signoff/plog.toml --record -j 10`` on commit 8732860, on run
43's top (commit c4e3506) with run 37's slice, in the build folder that
holds the slice's passing whole run 41. It started at 14:19 and was stopped
at 17:37, 58 minutes into the func mode of its constraint audit, so it has
no verdict. The checks that had ended, each with its time from the start::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 130 s
   PASS  structure    7 of 7 items passed, 138 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  bench        16 of 16 items passed, 419 s
   PASS  placement    4 of 4 items passed, 421 s
   PASS  coverage     3 of 3 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 543 s
   PASS  gatesim      24 of 24 items passed, 806 s
   PASS  mutants      2 of 2 items passed, 2505 s
   PASS  grid         7 of 7 items passed, 4178 s
   PASS  power        4 of 4 items passed, 6185 s
   PASS  macros       11 of 11 items passed, 6541 s
   PASS  drc          3 of 3 items passed, 7261 s
   PASS  parasitics   3 of 3 items passed, 7792 s
   PASS  electrical   19 of 19 items passed, 7795 s
   PASS  slack        66 of 66 items passed, 7801 s
   PASS  corners      14 of 14 items passed, 7805 s
   PASS  lvs          7 of 7 items passed, 8366 s

No check failed. Frozen, rebuilt and antenna are not applicable. Crossings,
IR, routing, levels, goals and the constraint audit had not ended.

Why the run is long
===================

The dates of the run's command files show that from 14:59 on its layout
tool sessions (nine timing sessions, the grid, power, IR, macro, crossing
and routing sessions and the audit) ran one at a time, each starting as
the last one ended, while the other jobs ran beside them. Ten jobs did
not change that: the sign-off command waits, before each such session, for
memory that it estimates from the size of the database that it exports
from the DEF, and for this top that was 666 MB, which leaves room on this
machine's 47 GB for one session at a time. The audit's three modes alone
take 64 to 78 minutes each, so the whole run needs about seven hours.

Of those 666 MB, 487 MB were filler cells. The strip is mostly free space,
and the two narrow filler cells put 2,621,688 instances into it against
about 50,000 logic and tap cells. Taking the filler cells out of a copy of
the exported database and writing it again gave 179 MB.

The change
==========

Commit f212223 fills the strip's free space with the kit's decap cells,
widest first, in the route stage before detailed routing, so that the
router sees their first-metal shapes, and the filler cells take only the
odd sites that the decap cells' even widths leave. The repair stage takes
the decap cells out with the fill and puts them back on their places where
its own cells left the place free, before its own detailed route.

=============================  ==================  ==================
Figure                         Run 43's top        Commit f212223
=============================  ==================  ==================
Decap cells                    0                   254,156
Filler cells                   2,621,688           319,715
Routed database (own format)   795 MB              215 MB
DEF                            314 MB              114 MB
Database that sign-off writes  666 MB              155 MB
Wire length, route stage       1,081,222 um        1,081,222 um
Finish stage, setup and hold   +9.1 ps, -4.1 ps    +9.1 ps, -4.1 ps
Repair stage, setup and hold   +11.0 ps, +11.3 ps  +3.6 ps, +11.5 ps
Repair stage router            0 violations        0 violations
=============================  ==================  ==================

The repair stage read its need 0.2 ps differently on the new layout
(setup +3.1 ps and hold -26.1 ps against +3.3 ps and -26.3 ps), and its
repair then ended 7.4 ps lower in setup. The layout was built in a
separate checkout of the same files at eight threads, and its route,
finish and repair stages were copied into the build folder, where the
flow then found nothing to redo. Run 46 is the whole sign-off run of it.
