.. ----------------------------------------------------------------------------
.. 010-slice-signoff.rst: first whole sign-off run of the slice
.. ----------------------------------------------------------------------------

=====================================
Run 10: slice sign-off
=====================================

The slice of run 8 (commit 154ba7f, ``build/plog_slice``) was judged by one
whole sign-off run, ``signoff run signoff/plog_slice.toml -j 4``. The
results of its checks are listed in this table, with the seconds from the
run's start at which each ended.

============== ========== ======= ==============================================
Check          Result     Time    Note
============== ========== ======= ==============================================
lock           pass       0 s
size           pass       43 s
structure      pass       84 s
design         pass       123 s
placement      pass       215 s
crossings      pass       266 s
coverage       pass       456 s
lvs            pass       806 s   macros taken as their LEF pins
grid           pass       1,193 s
power          pass       1,830 s activity without cell delays
bench          pass       1,851 s tested through the top's bench
equiv          pass       1,885 s
parasitics     pass       2,180 s
electrical     pass       2,180 s
slack          fail       2,190 s hold at FF, 10 endpoints, -3.5 ps
corners        pass       2,190 s
rtl            pass       2,212 s
ir             pass       2,952 s static, fed over the M6 pins
macros         pass       3,248 s
routing        pass       3,991 s
gatesim        pass       4,164 s
drc            pass       5,177 s deck run on 106 of 529 windows
mutants        pass       5,615 s
antenna        n/a                the kit has no antenna rules
exceptions     pass       6,736 s
clocks         pass       6,738 s latency 238 ps, skew 31.2 ps
sdc            pass       6,745 s
constrained    pass       6,745 s
goals          pass               throughput goals from the bench
record         error              runs/signoff.csv has no row: run without --record
levels         n/a                the slice holds no hardened block
faults         n/a                no fault is listed
============== ========== ======= ==============================================

The verdict is ``SIGNOFF FAIL plog_slice (not signed off): 27 passed;
failed: slack, record``. The run's figures are listed in this table.

============================== ============ =============
Figure                         Limit        Measured
============================== ============ =============
Setup slack (func, SS)         0 ps         +20.1 ps
Hold slack (func, FF)          0 ps         -3.5 ps
Power (func workload, TT)                   132.6 mW
Static IR drop                 2%           1.23%
Coverage, lines and branches   90%          99.8%, 99.8%
Clock latency, skew                         238 ps, 31.2 ps
Utilization                                 67.4%
Wire length                                 1.11 m
============================== ============ =============

The record check fails because the run was made without ``--record``, so
``runs/signoff.csv`` holds no row for it. The only failing timing items are hold at the fast corner in all three modes, on
paths from the scan inputs to scan flops near the port::

    fail hold/func/FF: -0.003521 ns (at least 0), scan_in[2] to
      u_drain.read_position[20]$_DFF_P_/SI; 10 of 45733 endpoints miss,
      by 0.01352 ns in all

Sign-off counts the port's input delay from the register that sits
nearest the mean clock arrival (``u_intake.g_entry[5].data[502]``, clocked
at 147.6 ps), and this scan flop is clocked 28 ps after it. The flow's own
sessions read the same paths about 14 ps more optimistically, so neither
the hold repair after routing nor the ECO stage acts on them. They are
listed in ``signoff/pending``. An ECO with a hold trigger that covers the
difference has not been run.

The earlier gate-level run of the synthesized slice failed its BIST fault
runs, because sign-off's gate-level simulation puts ``u_`` in front of each
instance name and the macro models' fault names no longer matched. The
models now drop that prefix before they compare (commit 5f40ef3), and
gatesim passes here.
