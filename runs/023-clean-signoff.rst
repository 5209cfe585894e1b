.. ----------------------------------------------------------------------------
.. 023-clean-signoff.rst: make signoff from a fresh clone, commit 5aedc1d
.. ----------------------------------------------------------------------------

==============================================================
Runs 23 and 24: make signoff from a fresh clone of 5aedc1d
==============================================================

``make signoff`` ran in a fresh clone of commit 5aedc1d with an empty build
folder. It built the slice at eight threads, judged it with ``signoff run
signoff/plog_slice.toml --record -j 6`` (run 23), built the top and judged it
with ``signoff run signoff/plog.toml --record -j 8`` (run 24). The slice's
repair-stage DEF of the fresh clone has the same content as that of run 22.

An earlier start of the same target, at commit 2a02218 with ``--record
--release``, ended at once: sign-off compares a release run's figures with ``runs/signoff.csv``
and will not write them in the same run, so a release run must follow a
recorded run whose record is committed. A second start, at commit 87c69ab,
was stopped during the slice's build.

Run 23: the slice
=================

The verdict is ``SIGNOFF FAIL``, with 27 checks passed and one failed:
``goals``, on the die area of 51,806 um2 against the specification's 51,600
um2. Every other check passed.

======================== ===================================================
Figure                   Run 23
======================== ===================================================
Setup, worst mode        +1.1 ps (func and mbist at SS)
Hold, worst mode         +10.5 ps (shift at FF)
Power (TT, workload)     134.6 mW
IR drop                  1.19% VDD, 1.41% VSS (at most 1.5%)
Coverage                 99.8% lines, 99.8% branches
Mutants                  27 of 30, 18 of 20 in control logic
Cells                    101,534 synthesized, 120,135 placed
Die                      227.61 um square, core 225.45 um square
DRC, LVS, routing        pass
======================== ===================================================

The floorplan sizes the slice's core from the synthesized cell and macro
area at 62% utilization, with 1.08 um between core and die. The test muxes
of kit cells (run 22) raised the cell area to 16,937 um2, and the core grew
from 223.84 um to 225.45 um on a side, which put the die 206 um2 over its
goal. The run's record of figures is in ``runs/signoff.csv``.

The mutants that survived are listed by the check as 8 (a bypass register
bit of a data file stuck at 1), 11 (the BIST start term of the fail bits),
27 (an acknowledge slot's valid bit in the drain's completion compare), 92
(the spill term of the writeback plan) and 106 (the fill term of an
allocation). The mutants are drawn again from the changed sources, so these
are not the survivors of run 20. No test was written for them in this run.

The top before run 24
=====================

A sign-off slack check of the top's layout of commit 5aedc1d (``--only
slack``) failed hold at FF by 1.1 ps in every mode, on 4 endpoints from
``ak0_tag[6]`` to ``ak_tag_q[6]``, with setup at +2.6 ps. The repair stage
read this input +4.3 ps, so sign-off reads it 5.4 ps lower, where the stage's
comment counted 3 ps. The acknowledge inputs have 400 ps of late and 0 ps of
early budget, and at this layout their window between setup at SS and hold
at FF is 3.7 ps wide in sign-off's reading.

Run 24: the top, stopped at landing
===================================

The top's whole run of the same ``make signoff`` was stopped at the
landing, before it had judged power, IR drop, routing, clocks, the
constraints' checks, goals, levels and record, so it has no verdict. By
3,840 s into it, 20 checks had passed (lock, size, structure, design,
equiv, bench, coverage, rtl, gatesim, LVS, grid, crossings, placement,
mutants with 26 of 30 and 18 of 20, macros, DRC, parasitics, electrical,
corners, with antenna not applicable) and slack had failed: hold -1.1 ps at
FF in every mode on the 4 endpoints from ``ak0_tag[6]`` to ``ak_tag_q[6]``,
as the slack check above found. The top's surviving mutants were 4, 8, 9,
10 (a bypass register bit at a read-data mux's test input, which no
functional run selects), 90 and 96.

