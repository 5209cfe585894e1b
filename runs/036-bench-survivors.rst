.. ----------------------------------------------------------------------------
.. 036-bench-survivors.rst: bench checks against the surviving mutants
.. ----------------------------------------------------------------------------

===================================================
Run 36: bench checks against the surviving mutants
===================================================

Sign-off's mutation check of runs 29 and 33 left five survivors in the
slice's sample and six in the top's. Each was studied on the specification
and the RTL, tried by hand as a local copy of the faulted line (never
committed), and either met by a bench check or shown to leave every output
unchanged. The RTL is unchanged.

The bench changes are listed in this table.

======== =======================================================================
Commit   Change
======== =======================================================================
aac52f2  Eight transactions in test mode at the end of the resets run. Each
         logged data line must carry the value that was stored, since in test
         mode each macro's read data is the write data its bypass register
         captured.
0096bf5  The macro models take ``+macro_fault_writes=N``, which ends a fault
         after an instance's first N writes. The way-file fault run sets 64
         and runs BIST a second time without a reset, which must report no
         fail bit.
31fe313  The reference model keeps a head record live in region 4 until it is
         acknowledged (Logger specification, section 2.6). It had let the
         region's head pass an unacknowledged head record.
e7059b4  The review run acknowledges the middle of three commit records first
         and holds the acknowledge of a fourth on the freed tag. Region 4's
         head must not pass the head record until its own acknowledge.
======== =======================================================================

The survivors and their outcome are listed in this table.

===== ======= ================================================= ===================================
Level Mutant  Fault                                             Outcome
===== ======= ================================================= ===================================
slice 8       ``bypass_q[182]`` of a data macro stuck at 1      caught by the resets run (aac52f2)
slice 11      BIST ``start`` stuck at 0 in ``start && !busy``   caught by the way-file fault run
                                                                (0096bf5)
slice 27      ``ack_slot_valid[1]`` stuck at 1 in the drain's   equivalent: a group always holds
              group completion                                  two or four entries, so slot 1 is
                                                                valid whenever a group completes
slice 92      ``spill_wanted`` stuck at 0 in the coalescer's    timing only: the store waits until
              writeback                                         the parking register has written
                                                                its line, and content is unchanged
slice 106     ``access_fill`` stuck at 0 in ``alloc_ok``        equivalent: two allocations never
                                                                reach the decide stage in
                                                                consecutive cycles
top   4       a flight slot register of the commit unit         caught by the review run (e7059b4,
              inverted                                          31fe313)
top   8       ``state == IDLE`` stuck at 1 in the APB start     equivalent under APB3: the holding
                                                                registers reload the values that
                                                                the master holds until PREADY
top   9       reset value of ``offer_id`` bit 0 inverted        equivalent: every use of the ID is
                                                                qualified by ``offer_valid``, which
                                                                is 0 until the first load
top   10      a bypass register bit of a slice's data macro     caught by the resets run (aac52f2)
              stuck at 0 at its mux
top   90      the march element's address direction inverted   caught by the way-file fault run
                                                                (0096bf5), whose fault ends after
                                                                64 writes
top   96      ``!bank_block`` stuck at 1 in the coalescer's     timing only: every run passes with
              plan                                              its cycle count moved by up to 121
                                                                cycles, and the specification
                                                                bounds no delay under contention
===== ======= ================================================= ===================================

The mutation checks of ``make ci`` in a fresh clone of commit 708feff, which
holds all four changes, read as follows (``signoff run --only
lock,design,bench,mutants,coverage`` of each level)::

   plog_slice  mutants  all 29 of 30 caught (1 other proved equivalent),
                        control 18 of 20 (1 other proved equivalent)
               survivors 27 (all), 92, 106 (control)
   plog        mutants  all 28 of 30 caught (2 others proved equivalent),
                        control 19 of 20
               survivors 8, 9 (all), 96 (control)

Coverage stays at 99.8% of lines and branches in the slice and 99.9% and
99.7% at the top. Every bench run passes in both simulators on the
unchanged RTL (``make sim``).

The six survivors left are not met by a test. Mutants 27, 106, 8 and 9 were
shown equivalent by reasoning on the RTL and the specification, as the
table says, and not by a proof. Mutants 92 and 96 change only when a store
or an allocation proceeds, and the specification states that arbitration
affects timing alone and bounds no delay under contention, so no check
from the specification can see them. A check of cycle counts under
contention would need such a bound.

The bench's twelve runs are the mutation check's maximum, so the new checks
went into existing runs, and all runs together take about 190 s, over the
40 s per run that sign-off's note names (``reset_crossing`` alone takes 70
to 100 s in Verilator). The test-mode check covers the data macros' bypass
registers only, and a data or header fault run still keeps its fault for
the whole run.
