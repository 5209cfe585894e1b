.. ----------------------------------------------------------------------------
.. 038-partial-signoff.rst: sign-off checks of run 37's layouts
.. ----------------------------------------------------------------------------

===========================================
Run 38: sign-off checks of run 37's layouts
===========================================

No whole sign-off run was made on the layouts of run 37 (commit 4fdfe5d).
The checks of sign-off that were run on them, each with ``--only`` and a
folder of its own, are listed in this table. Power and IR drop count each
macro at the requirements' estimate, from the macro views without power of
``make macro-views`` (commit 91653b2).

===== ======================== ================================================ ========
Level Checks                   Result                                           Time
===== ======================== ================================================ ========
slice slack, electrical        PASS, setup +4.6 ps, hold +10.3 ps, 54 of 54     2,009 s
                               items; electrical 19 of 19
slice power, ir                PASS, 91.1 mW (macros 46.3 mW), drop 1.24% VDD   5,723 s
                               and 0.58% VSS against 1.5%
top   slack                    FAIL, setup -0.7 ps at SS in func and mbist on   3,672 s
                               one of 23,492 endpoints, hold +6.4 ps
top   crossings                PASS, 13 of 13 items                             380 s
top   power, ir                PASS, 395.3 mW with each slice at 91.1 mW        3,871 s
                               (macros 367.4 mW), drop 0.60% VDD and 0.47%
                               VSS against 1.5%
===== ======================== ================================================ ========

The top's one failing endpoint is the acknowledge input ``ak3_tag[1]`` into
its boundary register::

   fail setup/func/SS: -0.000714 ns (at least 0), ak3_tag[1] to
        ak_tag_q[25]$_DFF_P_/D; 1 of 23492 endpoints miss, by 0.000714 ns in all

The path carries the input's hold padding, an HB3 cell (48.7 ps) and four
buffers behind the AND gate, after a 400 ps input delay counted from the
mean arrival at the top's registers. The top's repair stage, which takes
its port delays from a reference register of its own, read +4.2 ps on its
worst path. The miss is listed in ``signoff/pending``.

Before the power check was run on the slice's new layout, the effect of the
macro power setting was measured on run 33's slice. With the kit's views
alone sign-off read 134.4 mW, of which 89.6 mW were macros. With the power
table added it read 180.4 mW, the 46 mW of the estimate on top of the
views' own, so the configurations now name views without power.

The top's first power run read 30.9 mW, with 0 mW for each slice, since no
whole run of the slice stood in its build folder, and a copy of the slice's
power run in the folder of the slice's whole run did not change that. The
top's configuration now gives each slice the 91.1 mW of the slice's power
check (commit a465fa5), and the figures above come from that run.

Not run on these layouts: the whole runs, and among the checks lock,
design, bench, coverage, mutants (those five run in CI, run 39), gatesim,
size, equiv (the flow's own proof runs in CI), rtl, structure, frozen,
placement, macros, grid, routing, antenna, DRC, LVS, corners, parasitics,
clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults and
the constraint audit.
