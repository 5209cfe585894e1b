.. ----------------------------------------------------------------------------
.. 043-test-select-drive.rst: top repair stage with the test selects' drive
.. ----------------------------------------------------------------------------

================================================================
Run 43: the top's repair stage with the test selects' drive
================================================================

The top's repair stage now runs design repair once more with ``test_mode``
free, after its hold repair (commit c4e3506). Under the case analysis on
``test_mode`` the test muxes' selects are constant, so no repair saw the
load of the bypass mux select that failed sign-off's electrical check in
run 42. The stage found that one net and no other::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0039] Resized 3 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.

Only the top's repair stage ran again, from run 37's finish stage, at
eight threads. The slice is that of run 37. The figures of this layout are
listed in this table.

=================================== ============================================ ==================
Figure                              Result                                       Source
=================================== ============================================ ==================
Repair stage, setup and hold        +11.0 ps, +11.3 ps, router violations 0      make plog-eco
Equivalence of the routed netlist   EQUIVALENT                                   make equiv-plog
Flat timing, slice crossings        pass in every mode, store inputs +25.4 ps    make flat-timing
                                    setup, +27.8 ps hold
Flat timing, whole block            +3.8 ps setup at SS, +13.8 ps hold at FF     make flat-timing
Flat clock insertion, skews         646.3 ps, 35.9 ps block, 27.5 ps slice       make check-own
SLVT share, routed cells            21.0% of 62,247 top cells                    make check-own
Chains, scan shift, unknowns        pass, 72 of 72 chains shift                  make check-own
Test logic levels on macro pins     1 at both levels                             make check-own
BIST on RTL and routed netlists     66 macros, 1,285 cycles, all runs pass       make bist-record
=================================== ============================================ ==================

Sign-off's checks that were run on this top, each with ``--only`` and a
folder of its own, are listed in this table.

=================== ============================================================ ========
Checks              Result                                                       Time
=================== ============================================================ ========
slack, electrical   PASS, setup +8.7 ps (SS), hold +6.4 ps (FF), 66 of 66 slack  3,782 s
                    items, 19 of 19 electrical items
power, ir           PASS, 395.3 mW (macros 367.4 mW), drops 0.60% VDD and 0.47%  3,041 s
                    VSS against 1.5%
levels              PASS, after the slice's run 41                               121 s
drc, lvs, routing,  not ended: started at 04:15, still in the routing check when    --
macros              this record was written; stopped with the session
=================== ============================================================ ========

The power run began before the slice's run 41 had ended, and counted each
slice at the 91.1 mW that the top's configuration then gave. Once run 41
stood in the build folder, a second power run without that entry read
the same 395.3 mW, with the note ``each plog_slice counts with the 91.11
mW of its own run``, so the entry was taken out of the configuration.

Sign-off's constraint audit (clocks, sdc, constrained, exceptions) was
run alone from 23:52 on run 42's layout, with three jobs, and passed all
four checks after 5 h 1 min::

   PASS  exceptions   3 of 3 items passed, 18079 s
   PASS  clocks       21 of 21 items passed, 18080 s
   PASS  constrained  26 of 26 items passed, 18082 s
   PASS  sdc          30 of 30 items passed, 18099 s

Its func mode took 78 minutes, mbist 74 and shift about 90, each within
the 180 minutes of ``patience = 3``. LVS last passed at the top in run 35
(run 33's layout), and DRC, routing and macros in run 21 (release 1.0).
The top has no whole run on its present layout.
