.. ----------------------------------------------------------------------------
.. 020-slice-signoff.rst: whole sign-off of the slice, release 1.0
.. ----------------------------------------------------------------------------

=================================
Run 20: slice sign-off, SIGNOFF PASS
=================================

The slice of run 19 (layout of commit 2e08eb1) was judged by ``signoff run
signoff/plog_slice.toml --record -j 6``, the slice's command of ``make
signoff``, in 1 hour 55 minutes. Nothing that it reads changed between the
commit it started at (1a3d589) and release 1.0 (e4112f4). It ends
``SIGNOFF PASS plog_slice: 28 passed``, with frozen, antenna, rebuilt,
levels, faults and record not applicable.

A first start of this run failed the design check, since the bench then held
13 runs against the limit of 12. The two data-half fault runs were joined
into one (commit 1a3d589), and the run was started again.

============================== ============ =====================================
Check                          Limit        Measured
============================== ============ =====================================
Setup, every mode (SS)         0 ps         +3.6 ps, ``cfg_base[35]`` into its
                                            register
Hold, every mode (FF)          0 ps         +11.0 ps
Static IR drop                 1.5%         1.42% VDD, 0.73% VSS (estimates)
Power (TT, workload)           --           134.5 mW (estimate)
Bench (12 runs)                pass         15 of 15 items; store 1.00, opening
                                            store 2.00, drain 5.00 cycles a
                                            group, release latency 8
Coverage, lines and branches   90%          99.8%, 99.8%
Mutants, all and control       85%, 70%     27 of 30, 19 of 20
MBIST run length               20,000       1,285 cycles
Die area (goal)                51,600 um2   51,071 um2
DRC, LVS, routing              pass         pass, pass, pass
============================== ============ =====================================

The power and IR figures rest on the macros' typical-only views, as the run
notes. The mutants that survived are these, each within the bar:

::

   1    rtl/plog_coalescer.sv:465   '!flush_block' stuck at 0 in reclaim_ok
   10   rtl/plog_slice_bist.sv:79   start stuck at 0 in 'start && !busy'
   26   rtl/plog_drain.sv:533       ack_slot_valid[1] stuck at 1 in ack_completes
   107  rtl/plog_coalescer.sv:460   access_fill stuck at 0 in alloc_ok (control)

No new test was written for them in this run.
