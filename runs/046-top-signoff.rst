.. ----------------------------------------------------------------------------
.. 046-top-signoff.rst: the top's whole sign-off run of run 45's top
.. ----------------------------------------------------------------------------

==================================================
Run 46: the top's whole sign-off of run 45's top
==================================================

``signoff run signoff/plog.toml --record -j 14`` on commit f212223, on run
45's top (decap cells in the strip) with run 37's slice, in the build
folder that holds the slice's passing whole run 41. It started at 17:37
and ended at 19:26 (6,482 s) with::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  bench        16 of 16 items passed, 382 s
   PASS  macros       11 of 11 items passed, 544 s
   PASS  crossings    13 of 13 items passed, 606 s
   PASS  parasitics   3 of 3 items passed, 684 s
   PASS  electrical   19 of 19 items passed, 688 s
   PASS  slack        66 of 66 items passed, 698 s
   PASS  corners      14 of 14 items passed, 704 s
   PASS  rtl          7 of 7 items passed, 760 s
   PASS  coverage     3 of 3 items passed, 815 s
   PASS  gatesim      24 of 24 items passed, 1012 s
   PASS  power        4 of 4 items passed, 1741 s
   PASS  ir           2 of 2 items passed, 2674 s
   PASS  lvs          7 of 7 items passed, 2788 s
   PASS  mutants      2 of 2 items passed, 2812 s
   PASS  routing      6 of 6 items passed, 4611 s
   PASS  exceptions   3 of 3 items passed, 6056 s
   PASS  clocks       21 of 21 items passed, 6058 s
   PASS  constrained  26 of 26 items passed, 6060 s
   PASS  sdc          30 of 30 items passed, 6073 s
   PASS  drc          3 of 3 items passed, 6482 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS plog: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Frozen, rebuilt and faults have nothing listed, the kit has no antenna
rules, and the record wrote 19 figures to ``runs/signoff.csv``. The
database that sign-off wrote from the DEF was 155 MB (666 MB in run 45),
and its layout tool sessions ran side by side: the nine timing sessions
together, the constraint audit's three modes together from about 17:50,
and the routing check's strips beside them and beside DRC's windows.

Figures read from the run's report:

=============================  ==============================================
Figure                         Run 46
=============================  ==============================================
Setup, worst                   +2.5 ps, func at SS, ``ak3_tag[7]`` to
                               ``ak_tag_q[31]``
Hold, worst                    +6.4 ps
Power (TT, workload)           395.3 mW, macros 367.4 mW, each slice at its
                               own run's 91.1 mW
IR drop                        0.60% VDD (at ``u_slice3``), 0.47% VSS
Die                            941.76 x 315.90 um, 297,502 um2
Wire length                    1,085,927 um, 0 router rule violations,
                               shorts or opens
DRC                            0 markers judged on 608 of 3,040 windows
                               (549,984 in the 17 rules that stock blocks
                               also break, not judged)
Mutants                        28 of 30 and 19 of 20 caught, survivors 8, 9
                               and 93 as in run 40
Coverage                       lines 99.9%, branches 99.7%
Goals                          die 2.975e5 um2, MBIST 1,285 cycles, release
                               latency 8 cycles
=============================  ==============================================

The project's own checks
========================

``make check-own flat-timing THREADS=4`` ran beside the sign-off run on
the same layouts, then ``make equiv-plog`` and ``make budget-table``:

- Test logic levels: one level on every macro pin at both levels.
- Flat clock: insertion 646.1 ps, skew 35.9 ps over the block and 27.5 ps
  in each slice.
- SLVT share 20.9% of the slice's cells and 21.0% of the top's; chains 16
  and 8 with flops from scan_in to scan_out, 72 through the block; scan
  shift passes through all 72 chains; no unknown output after reset at
  either level.
- Flat timing: every path across a slice boundary meets setup at SS and
  hold at FF in func, mbist and shift (store inputs +25.4 ps setup, +27.9
  ps hold). Over the whole block, hold is +14.7 ps at FF, but setup at SS
  misses by 2.8 ps in func and mbist (total -4.9 ps) on three acknowledge
  tag inputs: ``ak1_tag[6]`` to ``ak_tag_q[14]`` (-2.8 ps), ``ak0_tag[4]``
  to ``ak_tag_q[4]`` (-1.8 ps) and ``ak2_tag[0]`` to ``ak_tag_q[16]``
  (-0.3 ps). Each runs from the port through five buffers that the repair
  stage put in for hold and an AND gate. Sign-off's slack check reads the
  same group at +2.5 ps, and run 43's layout read +3.8 ps flat. The repair
  stage of run 45 ended 7.4 ps lower in setup than run 43's (+3.6 ps
  against +11.0 ps) after reading its need 0.2 ps differently.
- The routed top netlist is EQUIVALENT to the RTL.
- The port budget table was written again from these reports: the worst
  uses at SS are 404.3 ps of the store inputs' 400 ps, 207.2 ps of the
  acknowledge inputs' 200 ps and 496.3 ps of the tracker inputs' 480 ps.

The scan chain record and the BIST record were not written again; they
are those of run 43's layouts.
