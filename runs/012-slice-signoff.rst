.. ----------------------------------------------------------------------------
.. 012-slice-signoff.rst: the slice's second whole sign-off run
.. ----------------------------------------------------------------------------

=====================================
Run 12: slice sign-off
=====================================

The slice of run 11 (commit 0ee4517, ``build/plog_slice``, last stage
``eco``) was judged by one whole sign-off run,
``signoff run signoff/plog_slice.toml --record -j 8``, in about 62 minutes.
The verdict is ``SIGNOFF PASS plog_slice: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The run wrote its 18
figures to ``runs/signoff.csv``.

============== ========== ======= ==============================================
Check          Result     Time    Note
============== ========== ======= ==============================================
lock           pass       0 s
size           pass       49 s    98,877 synthesized cells
structure      pass       82 s
design         pass       127 s
bench          pass       130 s   tested through the top's bench
placement      pass       150 s
coverage       pass       200 s   lines 99.8%, branches 99.8%
crossings      pass       252 s
equiv          pass       363 s   compared with ``scan_en`` at 0
grid           pass       720 s
lvs            pass       765 s   macros taken as their LEF pins; no device
                                  extraction on this kit
parasitics     pass       1,268 s
electrical     pass       1,269 s
slack          pass       1,275 s 54 of 54 items
corners        pass       1,275 s
macros         pass       1,350 s
power          pass       1,543 s activity without cell delays
gatesim        pass       1,632 s
rtl            pass       1,642 s
ir             pass       1,826 s static, fed over the M6 pins
drc            pass       2,113 s deck run on 106 of 529 windows
mutants        pass       2,245 s 90% of all, 85% of control mutants
exceptions     pass       3,576 s
clocks         pass       3,578 s
sdc            pass       3,583 s
constrained    pass       3,584 s
routing        pass       3,715 s
goals          pass               throughput goals from the bench
levels         n/a                the slice holds no hardened block
record         n/a                figures written, not compared
============== ========== ======= ==============================================

The run's figures are listed in this table.

============================== ============ =============
Figure                         Limit        Measured
============================== ============ =============
Setup slack (all modes, SS)    0 ps         +20.0 ps
Hold slack (func, mbist, FF)   0 ps         +13.8 ps
Hold slack (shift, FF)         0 ps         +15.1 ps
Clock latency, skew                         238 ps, 31.2 ps
Port skew                                   17.1 ps
Power (func workload, TT)                   132.8 mW
Static IR drop                 2%           1.23% (8.6 mV)
Coverage, lines and branches   90%          99.8%, 99.8%
Utilization                                 67.6%
Placed standard cells                       131,341
Wire length                                 1.12 m
============================== ============ =============

The fast-corner hold that failed in run 10 (-3.5 ps from ``scan_in[2]``)
now reads +13.8 ps, against +16.8 ps in the flow's own fast-only session on
the same layout (run 11), so the extraction difference on these paths was
3 ps here. Power and IR drop rest on the macros' typical-only views and
are estimates. The equivalence proof is not complete: 276 of 76,896
compare points (``u_drain.slot_crc_high``) rest on 20,000 random cycles.
Six mutants survived (two of them control mutants), within the bars.
