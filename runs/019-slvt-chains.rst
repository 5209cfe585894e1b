.. ----------------------------------------------------------------------------
.. 019-slvt-chains.rst: SLVT hold chains, End queue fix, file pairs
.. ----------------------------------------------------------------------------

=============================================
Run 19: SLVT hold chains and the rebuilt block
=============================================

Both levels were rebuilt at eight threads from commit 2e08eb1 (``make
plog_slice-eco plog_slice-views``, then ``make plog-eco``). Four changes
went in, each for a failure seen on the layouts of run 16 or on their way
to this run.

Store inputs of the slice
=========================

Run 18 failed setup by 2.8 ps on the store inputs into their landing
registers, with hold at +1.9 ps. A one-corner session on the repair stage
showed the path at SS: the input buffer and six RVT hold buffers took 245 ps,
each buffer costing about 2.6 times its FF delay. The landing clock arrived
44 ps before the reference register at SS and 29 ps after it at FF, with 5%
derates on both sides and no common path to credit.

The repair stage now turns the buffers between the ``st_*`` and ``wb_*`` pins
and their first gate into SLVT (same footprint) and pads hold again, up to
four rounds. A first trial padded with the default aim and left the worst
endpoint 13 ps over the hold margin. The second aimed exactly at the margin
(``-hold_beyond 0``), and is the one kept. The same step runs at the top on
the ``lg*_credit`` and ``ak*`` inputs.

========================= =========== ============ ============
Slice repair stage        RVT chains  SLVT, first  SLVT, kept
========================= =========== ============ ============
Store setup at SS (ps)    -1.9        -1.9         +22.2
Store hold at FF (ps)     +1.8        +14.3        +11.0
========================= =========== ============ ============

The figures come from one-corner sessions on the repair stage, as sign-off
times it. A sign-off slack check of that layout (``--only slack``) passed:
setup +3.6 ps (``cfg_base`` inputs), hold +11.1 ps.

Release latency
===============

A bench run of random traffic, seed 7 with two rounds, released ID 40 25
cycles after its last acknowledge, against 10. Slice 3 held no entry of that
ID but applied its End in order, behind Ends that waited for log space.
Seven of 60 three-round seeds failed. An End of an ID with no store in the
slice is now not queued and is reported done two cycles after it arrives
(commit ad1560c). All 60 seeds pass, and the bench keeps seed 7 with three
rounds.

Header file pins
================

With the new RTL the slice's route stage left 808 router faults, all at the
pin edges of header files 2 and 3, which the files' own M4 supply bars hem
in. A wider pin channel (4.32 um) left 784 at the same edges. The second file
pair stood 41.58 um from the first, 12 nm off the first pair's phase on the
M5 tracks. Each pair now starts a whole number of 0.432 um periods after the
first (site, M3 and M5 pitch together), and the route stage reports no fault.

Store ports of the top
======================

Flat timing of the rebuilt block read the store inputs 7.3 to 8.0 ps short
of setup in every slice, with 108 ps of hold in hand: the top had sized each
store port buffer into a hold cell (HB3xp67, 86 ps at SS). These port
buffers and their nets are now kept out of the top's repair, as the plan's
section 10.4 asks.

Results
=======

The figures of the rebuilt levels are listed in this table.

================================= ================== ==================
Figure                            Run 16             Run 19
================================= ================== ==================
Slice repair stage, setup / hold  -0.6 / +1.9 ps     +0.7 / +12.3 ps
Slice router faults               0                  0
Slice cells, synthesis / routed   99,664 / 115,808   98,150 / 116,600
Slice hold buffers                4,917              6,352
Slice die                         226.26 um square   225.99 um square
Top placement setup               +23.2 ps           -77.8 ps
Top repair stage, setup / hold    +0.2 / +0.4 ps     +7.3 / +3.9 ps
Top router faults, overflow       0, 0               0, 0
Top die                           937.9 x 315.9 um   936.6 x 315.6 um
SLVT share, slice / top           11.0% / 16.8%      12.9% / 15.0%
Clock insertion, flat             643.7 ps           635.9 ps
Skew, block / within a slice      34.7 / 21.4 ps     33.2 / 29.3 ps
Flat setup, worst crossing        -8.9 ps            +36.1 ps
Flat hold, worst crossing         met                +25.0 ps
Flat setup / hold, block ports    -8.9 / -9.0 ps     -7.0 / -6.2 ps
Slice chains                      1,551 to 1,552     1,556 to 1,557
Test-level pins, slice / top      2,112 / 3          30 / 7
================================= ================== ==================

The top's placement now misses by 77.8 ps on the path from the transaction
channel's offered ID at the west end to the tracker's ID generation counters
at the centre, whose net runs 203 ps. The tree stage reads -42.0 ps and the
route stage meets it, so the row stands in the pending list. Its cause was
not traced further.

Flat timing (``make flat-timing``) passes every path that crosses a slice
boundary in every mode and placement. Its worst lines are these:

::

   func SS    ak0_tag[6] -> ak_tag_q[6]                          -7.0 ps
   func SS    tx_id[3] -> u_txn_channel.offer_id[3]              -1.7 ps
   func FF    u_commit.port_fields[77] -> lg4_data[165]          -6.2 ps
   func FF    lg_data_q[272] -> lg0_data[272]                    -5.2 ps
   shift FF   u_commit.port_fields[77] -> lg4_data[165]          -2.8 ps
   crossing   every slice group, every mode                      pass

These are the block's own ports into and out of the strip. Flat timing
counts them from the mean arrival of all registers, which at FF lies about
80 ps after the strip's registers (a strip register at 396.6 ps, the
reference in slice 0 at 480.8 ps), since the strip's clock is padded by
cells to the slices' arrival at SS. The top's own sign-off counts them from
the strip's registers and meets them.

Not run here: the whole sign-off of either level, which runs 20 and 21
record.
