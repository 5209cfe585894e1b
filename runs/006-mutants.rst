.. ----------------------------------------------------------------------------
.. 006-mutants.rst: first mutant checks of both levels
.. ----------------------------------------------------------------------------

==============================
Run 6: mutant checks
==============================

Sign-off's mutant check ran once the testbench passed, with ``signoff run
signoff/LEVEL.toml --only lock,design,bench,mutants``. The results are listed
in this table.

=========== ========= ================== ====================== =========
Level       Testbench All (bar 26 of 30) Control (bar 14 of 20) Time
=========== ========= ================== ====================== =========
plog        5fc5db8   20 of 30           passed                 815 s
plog        0fb139d   22 of 30           passed                 736 s
plog_slice  0fb139d   passed             passed                 277 s
=========== ========= ================== ====================== =========

Most survivors at the top sat in slices 2 and 3, or in error paths that the
testbench drove on one channel only. Commit 0fb139d ran the prior-value error
on every store channel, a second writeback done on every cache slice,
back-to-back APB accesses, an APB access in test mode and fault runs that set
every BIST fail bit, which caught two more. These survivors remain at the
top, each with the test that it calls for:

- 1, 29: every entry of every bank used and checked, in every slice.
- 3: more than four region-4 records in flight, acknowledged out of order.
- 6, 92: the duplicate writeback done and the unpaired prior value were
  added, but the mutants in ID bit 5 and in slice 3 still survive, so the
  tests do not yet reach those exact cases.
- 7: back-to-back APB accesses were added; the mutant changes only when the
  holding registers load, which may leave no difference at the ports.
- 8: a transfer in the first cycle after reset and enable for ID 1.
- 16: saturation of ``STALLS`` cannot be reached in a short run.
- 22: the wait for a line held by another ID, in every slice.
- 90: the descending March elements, which no fault of the models exposes.
- 93, 96, 106: groups of one to four entries and stores colliding with the
  drain on every slice.

Commit 5f40ef3 runs the error, capacity and review cases on every slice:
every ID's duplicate writeback done on every cache slice, an unpaired prior
value on every channel, all four log buffers filled, credits returned one at
a time, a line held in each way while another ID waits, and longer
back-to-back APB chains. The top then catches 27 of 30 in the whole draw
(bar 26) and 17 of 20 in control logic (bar 14), in about 37 minutes at two
jobs. The survivors left are taken to be out of reach at the ports, for the
reasons listed here, and none was proved so.

- 3: it delays a head record's retirement while a later record is in
  flight, which changes timing and not content.
- 7: it differs only if the APB address changes in mid-access, which APB
  forbids.
- 8: the offered ID's reset value is overwritten before any decision.
- 90: the macro models inject stuck-at faults only, which March elements
  find in either direction.
- 96, 106: the drain already refuses a bank that the coalescer is using, so
  only timing changes.
