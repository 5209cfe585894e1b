.. ----------------------------------------------------------------------------
.. 021-top-signoff.rst: whole sign-off of the top, release 1.0
.. ----------------------------------------------------------------------------

==============================
Run 21: top sign-off, SIGNOFF PASS  
==============================

The top of run 19 (layout of commit 2e08eb1, with the slice views of run 20's
layout) was judged by ``signoff run signoff/plog.toml --record -j 8``, the
top's command of ``make signoff``, at commit e4112f4 (release 1.0), from 06:03, in about 3 hours. It ends ``SIGNOFF PASS plog: 29 passed``, with
frozen, antenna, rebuilt, faults and record not applicable.

A first start of this run, at commit 4f92a2e, failed the crossings check on
a configuration entry from ``apb_rst_n`` to ``u_apb.*`` in func and mbist
that no longer matched any crossing: there ``apb_rst_n`` reaches only the
APB reset synchronizer, which the reset entry covers. The entry was removed
(commit e4112f4) and the run was started again. For about 20 minutes both
this run and the tail of run 20 ran side by side, while run 20 had only its
constraint audit left.

============================== ============ =====================================
Check                          Limit        Measured
============================== ============ =====================================
Setup and hold, every mode     0 ps         setup +8.4 ps, hold +0.8 ps
Power (TT, workload)           --           579.7 mW (estimate)
Static IR drop                 1.5%         1.33% VDD, 1.16% VSS (estimates)
Crossings                      pass         13 of 13 items
Bench, coverage                pass         16 of 16, 3 of 3 items
Mutants, all and control       85%, 70%     27 of 30, 18 of 20
DRC, LVS                       pass         pass, pass
Electrical, clocks, power      pass         19, 21 and 4 items
SDC, constrained, exceptions   pass         30, 26 and 3 items
Routing                        pass         pass
============================== ============ =====================================

The power and IR figures rest on the macros' typical-only views. The mutants
that survived are the same five as in run 17, each within the bar:

::

   3    rtl/plog_commit.sv:383        flight_slot[2] inverted
   7    rtl/plog_apb.sv:74            'state == IDLE' stuck at 1 in u_apb.start
   8    rtl/plog_txn_channel.sv:44    reset value bit 0 of offer_id inverted
   90   rtl/plog_march.sv:93          element_down inverted (control)
   96   rtl/plog_coalescer.sv:319     '!bank_block' stuck at 1 in plan_ok (control)
