.. ----------------------------------------------------------------------------
.. 017-top-partial-signoff.rst: top sign-off checks on the run 16 layout
.. ----------------------------------------------------------------------------

=====================================
Run 17: top sign-off checks
=====================================

The top of run 16 (layout of commit 6cd0404 on the slice of commit 5ee3e40)
was judged by ``signoff run signoff/plog.toml --only
slack,ir,clocks,electrical,power -j 3``. This partial run is no sign-off, and
the top's other checks were not run on this layout. The mutant check ran
before it, on the RTL and bench of commit 7af6089, with ``--only mutants``.

============================== ============ =====================================
Check                          Limit        Measured
============================== ============ =====================================
Setup, func and mbist (SS)     0 ps         -2.8 ps, ``lg2_credit`` to
                                            ``credit_q[2]``, 5 endpoints
Hold, func and mbist (FF)      0 ps         -2.1 ps, ``ak0_tag[7]`` to
                                            ``ak_tag_q[7]``, 1 endpoint
Hold, shift (FF)               0 ps         -2.2 ps, the same endpoint
Static IR drop                 1.5%         pass (2 of 2 items)
Clocks                         pass         pass
Electrical                     pass         pass, 19 of 19 items
Power                          pass         pass, 4 of 4 items
Mutants (all, control)         26/30, 14/20 pass, 5 survivors (3, 7, 8, 90, 96)
============================== ============ =====================================

The same layout before the repair stage's shift pass and wider margins
(commit 8c09331) read setup -3.1 ps, hold -2.1 ps and shift hold -3.1 ps.
The shift misses were 13 scan paths from the APB registers, which test mode
clocks from ``clk`` through the test clock mux, into the core's registers
(``u_apb.hold_wdata[27]`` to ``u_regs.region_base[44]``). The layout's
constraints time test mode off, so the repair stage now repairs them under
the shift constraints, and they pass.

The remaining misses are block inputs with 400 ps and 0 ps budgets into
strip registers. The credit input carries three hold buffers of about 40 ps
at SS, which its hold at FF needs, and the repair stage reads both paths
about 3 ps better than sign-off does, so its margins of 5 ps setup and 4 ps
hold were not reached on them.

The top's static drop is ahead of the estimate of the Logger specification,
section 9.3, which bounds the drop into a slice at 0.96%. The worst node
lies in the strip beside the second transaction-table file, which the
estimate does not cover.
