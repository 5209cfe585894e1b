.. ----------------------------------------------------------------------------
.. 018-slice-signoff.rst: whole sign-off of the slice with the landing stage
.. ----------------------------------------------------------------------------

=====================================
Run 18: slice sign-off
=====================================

The slice of run 16 (commit 5ee3e40) was judged by ``signoff run
signoff/plog_slice.toml --record -j 6``, beside the top's partial run 17.
It ends SIGNOFF FAIL: 27 checks passed, slack failed.

============================== ============ =====================================
Check                          Limit        Measured
============================== ============ =====================================
Setup, func and mbist (SS)     0 ps         -2.8 ps, ``st_data[293]`` into its
                                            landing register, 24 endpoints
Hold, every mode (FF)          0 ps         met
Static IR drop                 1.5%         pass (2 of 2 items)
Bench (12 runs)                pass         15 of 15 items; store 1.00, opening
                                            store 2.00, drain 5.00 cycles a
                                            group, release latency 8
Coverage                       90%          pass (3 of 3 items)
Mutants (all, control)         26/30, 14/20 pass
MBIST run length               20,000       1,285 cycles
DRC, LVS, routing              pass         pass, pass, pass
============================== ============ =====================================

Every check but slack passed or had nothing to judge. The slack miss is the
window of the store inputs described in run 16: hold at FF reads +1.9 ps on
the same inputs, and padding that would move setup costs about 2.5 times
its FF delay at SS.
