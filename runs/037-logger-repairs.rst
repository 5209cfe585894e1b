.. ----------------------------------------------------------------------------
.. 037-logger-repairs.rst: logger repairs, bench checks and both levels rebuilt
.. ----------------------------------------------------------------------------

==============================================================
Run 37: logger repairs, bench checks and both levels rebuilt
==============================================================

Seven faults of the RTL of commit da46f32 were repaired, each with a bench
check that failed on that commit and passes on the repair, and both levels
were laid out again from synthesis at eight threads (commit 4fdfe5d).

The faults, their repairs and the bench checks are listed in this table.

===  ===================================  ===================================  ===================================
No.  Fault at da46f32                     Repair                               Bench check, run
===  ===================================  ===================================  ===================================
1    A slice wrote over lines at or       Free space counts from the head of   ``persistent_head_wrap`` and a
     after the head of the newest         the newest persistent record, sent   model rule on every run (review)
     persistent record, so a released     to each slice on ``trk_persist``,
     transaction could not be recovered   and a head record is written when a
                                          slice head has passed it (14d430e)
2    A resized region was written         A write to a region's registers      ``region_restart`` and a model rule
     outside itself or wrapped at its     restarts its tail and head at 0      on every run (errors)
     old size                             (6193161)
3    A reused ID's old commit record      The oldest record is truncated       ``reused_id_records`` (review)
     looked untruncated after four uses,  unless its ID is live with that
     and region 4 filled                  record's slot (e905457)
4    One transaction holding 128 lines    Each entry pair takes the two banks  ``one_transaction_full_slice`` and
     of a slice stopped the store         with most free entries, counted      a stall monitor (capacity)
     channel                              exactly (d589b3c, b97617f)
5    Stores to held lines behind opening  An allocation swaps its banks        ``interleaved_stores``, folded into
     stores lost three cycles             before it takes the parking          the store figures (workload)
                                          register (e4a74cb)
6    An APB read as a core reset began    The response registers have no       ``read_cut_after_acknowledge``,
     completed OKAY with a changing       reset (bf3bd51)                      ``cut_read`` and a read-back
     response                                                                  monitor (reset_crossing)
7    The first APB access after both      The APB side's synchronizer of the   ``access_as_resets_end`` sweeps
     resets could hang                    core state has no reset (3f6448c)    (reset_crossing)
===  ===================================  ===================================  ===================================

On commit da46f32 the new checks end the runs with lines such as these::

   review:   ID 2 is released while region 1 is written over at position 0,
             the head that the newest persistent record carries
   review:   reused ID: REGION4_HEAD stays at 1, the commit record of the
             first use of ID 6, which has retired, while its fifth use is open
   errors:   log port 0: line 0000100258 written outside region 0, which
             holds lines 0000100000 to 00001001ff
   capacity: full slice: 388 of 511 transfers of one transaction with 128
             lines in slice 0 accepted, then st0_ready stayed low
   workload: interleaved stores: 362 transfers took 365 cycles on channel 0
   reset_crossing: read of REGION0_BASE under way as rst_n fell 29 ns after
             its setup edge completed without pslverr with 00000000
   reset_crossing: read of CTRL offered as apb_rst_n rose, with rst_n
             released 26.29 ns after apb_rst_n: no pready within 40 APB cycles

On the repaired RTL every run of the bench ends ``BENCH PASS`` in both
simulators. The capacity run also fills a region to one line short of its
head behind a held transaction and checks that the waiting End goes ahead
once that transaction is truncated. No legal traffic fills a region
exactly, since an End reserves two lines an entry and a group of two or four
entries writes three or five.

The layouts are compared in this table.

=============================== ====================== ==========================
Figure                          Run 33 (c420d82)       Run 37 (4fdfe5d)
=============================== ====================== ==========================
Slice synthesis                 101,534 cells          101,208 cells
Slice die                       227.61 x 226.53 um     227.34 x 226.26 um
Slice placement                 +5.9 ps                +8.5 ps
Slice tree                      -18.4 ps, +12.0 ps     -8.1 ps, +12.0 ps hold
                                hold
Slice route, finish (setup)     +2.3 ps, +2.3 ps       -2.5 ps, -2.5 ps
Slice repair stage              +1.2 ps, +11.4 ps hold +1.6 ps, +10.7 ps hold
Slice global route overflow     0                      1 edge, one track over
Top synthesis                   36,849 cells           38,522 cells
Block outline                   943.06 x 316.17 um     941.76 x 315.90 um
Top placement                   +22.7 ps               +28.0 ps
Top tree                        +0.6 ps, -1.2 ps hold  +0.2 ps, -2.3 ps hold
Top route (global estimates)    +0.5 ps, -3.5 ps hold  +1.9 ps, -13.9 ps hold
Top finish                      +4.4 ps, -3.6 ps hold  +9.3 ps, -4.1 ps hold
Top repair stage                +9.4 ps, +14.3 ps hold +4.2 ps, +11.2 ps hold
=============================== ====================== ==========================

Router violations are 0 at both levels. The slice's route stage kept one
vertical gcell edge one track over its capacity (16 against 15) through
every whole global route, at an M5 strap beside bank 1's east data macro,
where the coalescer's line buffer registers and the macro's bypass
registers crowd. Smaller router reserves and a site of padding on the 48
cells round it left it as it was, so the stage now leaves a single such
edge to the detailed router (commit eaaeb8f), which routed it clean. The
slice's repair stage had aimed its setup repair at 0 ps on global routes
and ended at -0.7 ps on the tracker outputs once routed; with 3 ps in hand
it ends at +1.6 ps.
