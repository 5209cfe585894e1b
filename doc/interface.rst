.. ----------------------------------------------------------------------------
.. interface.rst: ports, protocols, log format and registers of plog
.. ----------------------------------------------------------------------------

===========================================
Matola-PLOG logger: interface specification
===========================================

1 Function
==========

``plog`` is the undo/redo persistence logger of a CXL persistent-memory
expander. It sits between the four memory-side cache slices and the memory
controller. The coherence agent opens and ends transactions on the transaction
channel. While a transaction is open, each cache slice sends the transaction's
stores on its store channel. The first store of a transaction to a line also
carries the line's prior value. For every line that a transaction writes, the
logger keeps an undo entry (the prior value) and a redo entry (the prior value
with every store of the transaction merged in).

Once a transaction has ended, its entries are written to persistent memory
through the log ports. When every entry of the transaction has been
acknowledged as persistent, the logger releases the transaction to the cache
slices, which may then write its lines back, and writes a commit record. When
the commit record is persistent and every cache slice has reported writeback
done, the logger truncates the transaction. Its entries and its ID are then
free.

All ports except APB are synchronous to the core clock ``clk`` and are sampled
on its rising edge. APB is synchronous to ``apb_clk``, which is asynchronous to
``clk``. Every valid signal is active high. A transfer on a valid/ready channel
takes place in a cycle in which both valid and ready are high. Once valid is
raised, the payload must stay stable, and valid must stay high, until the
transfer takes place.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in this table.

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``clk``         in    1     Core clock, 1.35 GHz (740 ps)
``rst_n``       in    1     Core reset, active low, asynchronous assertion
``apb_clk``     in    1     APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``   in    1     APB reset, active low, asynchronous assertion
``test_mode``   in    1     Test mode, static. 0 in functional and BIST operation
``scan_en``     in    1     Scan shift enable, 0 outside scan shift
``scan_in``     in    72    Scan chain inputs (chains 0 to 7 at the top, 8 + 16k to
                            23 + 16k in slice k)
``scan_out``    out   72    Scan chain outputs, in the same order
=============== ===== ===== ==========================================================

2.2 Store channels
------------------

There is one store channel for each cache slice K (0 to 3), on the north edge
above slice K. The ports are listed in this table.

================== ===== ===== ======================================================
Port               Dir   Width Description
================== ===== ===== ======================================================
``stK_valid``      in    1     Transfer offered
``stK_ready``      out   1     Transfer accepted when high with ``stK_valid``
``stK_prior``      in    1     1: the data is the line's prior value. 0: a store
``stK_data``       in    512   Prior value, or the store's data
``stK_mask``       in    64    Byte enables of a store (bit i enables byte i,
                               data bits 8i+7 to 8i). Ignored with ``stK_prior``
``stK_line``       in    40    Line address (64-byte line)
``stK_id``         in    6     Transaction ID
================== ===== ===== ======================================================

A store that opens a line, which is the first store of a transaction to that
line, is sent as two transfers: the prior value first (``stK_prior`` = 1),
followed by the store (``stK_prior`` = 0) with the same line and ID. No other
transfer may come between them on the channel. Every later store of the
transaction to that line is one transfer with ``stK_prior`` = 0.

``stK_ready`` is driven from a register. Each slice takes the channel into a
landing register at its pins, with no logic ahead of it, and loads its
eight-entry store queue from that register in the next cycle.
``stK_ready`` is high only while the queue has room for every transfer that
may still arrive. While no store waits in the slice, the channel accepts one
transfer in every cycle, so a store takes one cycle and a store that opens a
line takes two. A store that needs a bank that the drain reads waits, so the
channel and the drain can both fall below their rates while they share a
slice's banks.

2.3 Releases and writeback done
-------------------------------

The release and writeback-done ports of each cache slice K are listed in this
table.

================== ===== ===== ======================================================
Port               Dir   Width Description
================== ===== ===== ======================================================
``rlK_valid``      out   1     Release, one cycle
``rlK_mask``       out   64    Bit i set: transaction ID i is released
``wbK_valid``      in    1     Writeback done, one cycle
``wbK_id``         in    6     ID whose released lines cache slice K has written back
================== ===== ===== ======================================================

The same release is presented on all four release ports in the same cycle.
Every transaction that completes in one cycle is released in the same cycle.
Each cache slice must report writeback done exactly once for each released ID,
after it has written back (or dropped) every line of that transaction. A slice
that holds no line of the transaction still reports writeback done.

2.4 Log ports and persist acknowledges
--------------------------------------

Log ports 0 to 3 carry the entries of slices 0 to 3. Log port 4 carries the
commit and head records. The ports of each log port K (0 to 4) are listed in
this table.

================== ===== ===== ======================================================
Port               Dir   Width Description
================== ===== ===== ======================================================
``lgK_valid``      out   1     Write of one 64-byte line, one cycle for each write
``lgK_data``       out   512   Line data, byte i in bits 8i+7 to 8i
``lgK_addr``       out   40    Line address in persistent memory
``lgK_tag``        out   8     Tag of the write
``lgK_credit``     in    1     One credit returned in each cycle that it is high
``akK_valid``      in    1     Persist acknowledge
``akK_tag``        in    8     Tag of the write that is now persistent
================== ===== ===== ======================================================

The log port has no ready. A write is sent only when the port holds a credit,
and each write uses one credit. The credit count is 0 after reset. The memory
controller returns a credit for each write buffer that it frees, and must never
make more than 255 credits outstanding. A write's tag is not used by any other
write of the same port until that write has been acknowledged. Acknowledges
may return in any order, at most one per cycle per port. The memory controller
acknowledges a write only once it is persistent.

2.5 Transaction channel
-----------------------

The transaction channel from the coherence agent is listed in this table.

================== ===== ===== ======================================================
Port               Dir   Width Description
================== ===== ===== ======================================================
``tx_valid``       in    1     Begin or End offered
``tx_ready``       out   1     Accepted when high with ``tx_valid``
``tx_end``         in    1     0: Begin. 1: End
``tx_id``          in    6     Transaction ID
================== ===== ===== ======================================================

``tx_ready`` is driven from a register. The logger first registers the
offered Begin or End and checks it against the state of the ID, and only then
raises ``tx_ready`` for one cycle. A transfer therefore takes at least two
cycles (three in the present design), and a Begin for an ID that is not yet
free is never accepted (section 4.5).

2.6 APB
-------

The APB port is a 32-bit APB3 slave on ``apb_clk``. Its ports are listed in
this table.

================== ===== ===== ======================================================
Port               Dir   Width Description
================== ===== ===== ======================================================
``apb_psel``       in    1     Select
``apb_penable``    in    1     Access phase
``apb_pwrite``     in    1     1: write
``apb_paddr``      in    12    Byte address. Bits 1 and 0 are ignored
``apb_pwdata``     in    32    Write data
``apb_prdata``     out   32    Read data, valid with ``apb_pready``
``apb_pready``     out   1     Access complete
``apb_pslverr``    out   1     Error response, valid with ``apb_pready``
================== ===== ===== ======================================================

Every access crosses into the core clock domain and back, so the access
phase lasts 4 to 13 ``apb_clk`` cycles, the cycle in which ``apb_pready`` is
high included, depending on the phase of the two clocks.

3 Normal operation
==================

3.1 Set-up
----------

After reset, software writes the five region registers (section 6), then sets
``CTRL.ENABLE``. While ``CTRL.ENABLE`` is 0, ``stK_ready`` and ``tx_ready`` are
low, and region registers can be written. While it is 1, region registers are
read-only.

3.2 Transaction life
--------------------

A transaction with ID i goes through these states.

=============== ===========================================================
State           Left when
=============== ===========================================================
Free            Begin i is accepted
Open            End i is accepted
Ended           every entry of i in every slice is persistent. The release
                is then sent and the commit record written
Released        the commit record is acknowledged and all four cache
                slices have reported writeback done. Truncation starts
Truncating      every slice has freed the entries and table ways of i.
                The ID is then free
=============== ===========================================================

A Begin that opens a transaction assigns it the next 16-bit sequence number.
Sequence numbers start at 0 after reset and increase by one for each Begin
that opens a transaction. A Begin that is dropped (section 4.5) takes none.

3.3 Stores
----------

Each slice holds a table that maps a line to its entries. It has 64 sets of 4
ways, and the set is line bits 5 to 0. A way holds the line's tag (bits 39 to
6), its owner ID and its two entries.

A store that opens a line allocates a way in the line's set and an entry pair
in the slice's log buffer: the undo entry holds the prior value, and the redo
entry holds the prior value with the store's enabled bytes replaced. A later
store of the same transaction to the line replaces the enabled bytes of the
redo entry. Stores on one channel take effect in the order in which they were
accepted. A store that does not open a line takes effect at the earliest seven
cycles after the cycle in which it was accepted. The store of an opening store
takes effect at the earliest eight cycles after its own transfer was accepted.

3.4 End, persistence and release
--------------------------------

An End is applied in each slice once every store of the transaction that the
slice has accepted has been merged. When the End is applied, the slice reserves
log region space for the transaction's entries, and its undo and redo entries
become ready to drain. Ends are applied in each slice in the order in which
they were accepted on the transaction channel. A slice that has accepted no
store of the transaction takes no part in that order: it writes nothing for
the transaction, and counts it as persistent two cycles after the End
reaches it, so an End that waits there for log space never holds back the
release of a transaction whose entries lie in other slices.

Each slice writes ready entries in groups of one to four entries. A group is
written as its entries' data lines followed by one header line, at
consecutive positions of the slice's region. An entry is persistent once its
data line and its group's header line have both been acknowledged.

When every entry of an ended transaction is persistent in all four slices, the
logger sends the release on all four release ports and writes the commit
record on log port 4. The release leaves at most 10 cycles after the
acknowledge that made the last entry persistent. A transaction of which no
slice has accepted a store is released at most 10 cycles after its End is
accepted.

3.5 Truncation
--------------

After the commit record has been acknowledged and all four cache slices have
reported writeback done, every slice frees the transaction's table ways and
entries. Once all four slices have done so, the ID is free, and a Begin for it
can be accepted.

4 Ordering, contention and errors
=================================

4.1 Same line
-------------

Stores of one transaction to one line, on one channel, are merged in the order
of acceptance, and a later store's enabled bytes replace an earlier store's.

A line is held by one transaction at a time in a slice. A store whose line is
held in the slice's table by another transaction waits, with ``stK_ready`` low
behind it, until that transaction has been truncated. Each cycle of such a
wait counts in the slice's ``STALLS`` register. The cache slice must not
offer a store to a line held by another transaction before it has reported
writeback done for that transaction (section 5).

4.2 Same set
------------

Stores to different lines of one set allocate different ways, including when
they are accepted in consecutive cycles. A store that opens a line in a set
whose four ways are all held waits, with ``stK_ready`` low, until a way of the
set is freed by truncation. Each cycle of such a wait counts in the slice's
``STALLS`` register.

4.3 Same bank
-------------

The undo and redo entries of a line are always allocated in different banks.
Which banks and entries are used is free. A store that finds no free entry
pair waits, and its wait cycles count in ``STALLS``. Arbitration between
stores and the drain for a bank's macros affects only timing, never content.

4.4 Same tag
------------

A tag is reused only after its acknowledge. An acknowledge whose tag has no
write outstanding on that port is ignored and sets ``ERROR.ACK_UNEXPECTED``.

4.5 Same transaction ID
-----------------------

The rules for Begin and End are listed in this table.

=========================== ====================================================
Offer                       Outcome
=========================== ====================================================
Begin for a free ID         Accepted, the ID is open
Begin for an Open ID        Accepted and dropped, ``ERROR.BEGIN_OPEN`` set
Begin for an ID that is     Not accepted (``tx_ready`` stays low) until the ID
Ended, Released or          is free, then accepted
Truncating
End for an Open ID          Accepted once region 4 has a line for its commit
                            record (section 7.3), then the ID is ended. Until
                            then ``tx_ready`` stays low
End for any other ID        Accepted and dropped, ``ERROR.END_NOT_OPEN`` set
=========================== ====================================================

A Begin held for an ID that is not free cannot deadlock, because that ID needs
nothing more from the transaction channel. A store to a transaction that is
not open is outside this contract, and its outcome is undefined.

4.6 Same region
---------------

Groups are written to a region in the order in which they are formed. Entries
become ready in the order in which their transactions' Ends are applied, and
the order of entries within one transaction is free. A group may hold entries
of several transactions. A region's head advances past a group once every
entry of the group has been truncated.

4.7 Protocol errors of the store channel
----------------------------------------

Errors on a store channel are handled as this table lists. Each sets a bit of
``ERROR``.

=================================== ==============================================
Case                                Outcome
=================================== ==============================================
Store (prior 0) to a line that the  Dropped, ``ERROR.STORE_NO_PRIOR``
transaction does not hold
Prior value not followed by a       Prior value dropped, the next transfer
store to the same line and ID       handled as if it had not been sent,
                                    ``ERROR.PRIOR_UNPAIRED``
Prior value for a line that the     Prior value dropped, the store merged,
transaction already holds           ``ERROR.PRIOR_ON_HELD``
Writeback done for an ID that is    Ignored, ``ERROR.WB_UNEXPECTED``
not Released, or a second one
=================================== ==============================================

A prior value is found unpaired only when the next transfer arrives on its
channel, and until then the End of its transaction waits in that slice.

A store whose prior value was never accepted is a store to a line that its
transaction does not hold. It waits while another transaction holds the line
(section 4.1), and is then dropped as the first row states. It writes no table
way or entry, it does not hold back the End of its transaction, and no other
transaction's state changes. The store of an opening store whose prior value
was accepted just before a core reset (section 8) is such a store. It is the
first transfer on its channel once ``CTRL.ENABLE`` is set again, when the
slice holds no line, so it is always dropped and sets
``ERROR.STORE_NO_PRIOR``, whether or not its ID has been opened again.

5 Capacity contract
===================

Each slice has 256 entries (four banks of 64) and 256 table ways (64 sets of
4). A store waits for a way or an entry pair only while other transactions
hold them. So that such a wait always ends without the help of the waiting
transaction or of any other transaction that has not ended, the cache slices
and the coherence agent must keep to these rules.

- All transactions that have not ended, taken together, hold at most four
  lines of any set and at most 128 lines of any slice.
- A cache slice offers a store to a line held by another transaction only
  after it has reported writeback done for that transaction.
- The agent sends the End of a transaction only after every transfer of the
  transaction's stores has been accepted on its store channel. The logger can
  only see stores that it has accepted.

- The set and slice limits above hold at the moment each store is accepted,
  counting the stores accepted before it.
- The first store of a transaction is sampled no earlier than the 8th rising
  edge of ``clk`` after the edge at which the Begin is accepted on the
  transaction channel, so that the Begin has reached every slice.

With these rules, a waiting store waits only for ended transactions, which
complete without further input from the channels.

Each region must hold at least two lines for each entry of its slice (512
lines for regions 0 to 3) and at least 256 lines for region 4. An End whose
reservation does not fit waits until enough space has been freed.

A region's free space counts from the head that the newest persistent record
carries for it (section 7.3), not from its current head, so a slice never
writes over a line at or after that head. Space freed by truncation therefore
becomes free once a record that carries the new head has been acknowledged,
and the logger writes a head record for it (section 7.3). Once that record is
acknowledged, the free space is the same as when counted from the current
head, so the minimum of two lines for each entry still holds. In region 4 the
newest persistent record lies at most 63 lines after the HEAD4 that it
carries, because at most 64 records are kept, and at most 8 records are written
after it before one of them is acknowledged. A record is therefore written at
most 71 lines after that HEAD4, which the minimum of 256 lines covers.

6 Registers
===========

The registers are 32 bits wide and lie in the core clock domain. They are
listed in this table. An access to an address that is not listed completes
with ``apb_pslverr`` and reads 0.

========= ============== ====== ==================================================
Offset    Name           Access Description
========= ============== ====== ==================================================
0x000     CTRL           RW     Bit 0 ENABLE. Reset 0
0x004     STATUS         RO     Bit 0 IDLE, bit 1 BIST_BUSY, bit 2 BIST_DONE,
                                bit 3 BIST_PASS
0x008     ERROR          W1C    Error flags, table below. Reset 0
0x00C     BIST_CTRL      WO     Bit 0 START
0x010     BIST_CYCLES    RO     Core cycles of the last BIST run
0x014     BIST_FAIL0     RO     Fail bits of macros 0 to 31
0x018     BIST_FAIL1     RO     Fail bits of macros 32 to 63
0x01C     BIST_FAIL2     RO     Fail bits of macros 64 and 65 (bits 1 and 0)
0x020     STALLS0        RO     Store wait cycles of slice 0, saturating
0x024     STALLS1        RO     Slice 1
0x028     STALLS2        RO     Slice 2
0x02C     STALLS3        RO     Slice 3
0x030     OPEN_IDS       RO     Number of IDs that are not free
0x034     NEXT_SEQ       RO     Sequence number of the next Begin
0x040+16r REGIONr_BASE   RW     Region r (0 to 4): base line address, bits 31:0
0x044+16r REGIONr_BASEHI RW     Base line address, bits 39:32 in bits 7:0
0x048+16r REGIONr_SIZE   RW     Size in lines, bits 23:0
0x04C+16r REGIONr_HEAD   RO     Current head position, bits 23:0
========= ============== ====== ==================================================

Region registers can be written only while ``CTRL.ENABLE`` is 0. A write while
it is 1 changes nothing and completes with ``apb_pslverr``.

The bits of ``ERROR`` are listed in this table. Each is set by the event and
cleared by writing 1 to it.

=== ================== =====================================================
Bit Name               Set by
=== ================== =====================================================
0   BEGIN_OPEN         Begin for an Open ID
1   END_NOT_OPEN       End for an ID that is not Open
2   WB_UNEXPECTED      Writeback done for an ID that is not Released
3   ACK_UNEXPECTED     Acknowledge with no write outstanding on its tag
4   STORE_NO_PRIOR     Store to a line that its transaction does not hold
5   PRIOR_UNPAIRED     Prior value not followed by its store
6   PRIOR_ON_HELD      Prior value for a line already held
7   BIST_REFUSED       BIST start while enabled or not idle
=== ================== =====================================================

A write to a read-only register changes nothing, and a read of ``BIST_CTRL``
returns 0. Both complete without ``apb_pslverr``.

``STATUS.IDLE`` is 1 when every ID is free, no entry is held in any slice and
no log write is outstanding. Macros are numbered as this table lists.

=============== ==============================================================
Macro number    Macro
=============== ==============================================================
16k + 2b        Slice k, bank b, data bits 255:0 (64x256 SRAM)
16k + 2b + 1    Slice k, bank b, data bits 511:256
16k + 8 + f     Slice k, header file f (128x64 register file)
16k + 12 + w    Slice k, table way w (64x64 register file)
64, 65          Top, transaction table files 0 and 1
=============== ==============================================================

7 Log format
============

7.1 Regions
-----------

Region r (0 to 4) holds ``REGIONr_SIZE`` lines from line address
``REGIONr_BASE``. Position p of a region is the line at address base + p, and
positions wrap from size - 1 to 0. Region r for r in 0 to 3 holds the groups of
slice r, and region 4 holds commit and head records. Each region is written at
its tail, which starts at position 0 after reset and after a BIST run.

A write to a region's registers restarts its tail and head at position 0. This
holds for every write to ``REGIONr_BASE``, ``REGIONr_BASEHI`` or
``REGIONr_SIZE``, whether or not the value changes. ``REGIONr_HEAD`` then reads
0, the next group or record is written from the region's first line, and the
HEADr field of every later record counts from the restart. Lines written before
the restart no longer belong to the region, and they are not counted against
its free space.

7.2 Groups
----------

A group of n entries (1 to 4) takes n + 1 consecutive positions: the data
lines of its entries in slot order, then its header line. The header line
holds the 128-bit header of the entry in slot s in bits 128s+127 to 128s.
Unused slots are zero.

The header fields are listed in this table.

======== ======= ========================================================
Bits     Field   Content
======== ======= ========================================================
39:0     LINE    Line address of the entry
45:40    ID      Transaction ID
47:46    TYPE    1: undo (prior value). 2: redo (merged value). 0: unused
63:48    SEQ     Sequence number of the transaction
95:64    --      Zero
127:96   CRC     CRC-32C of the entry's 64 data bytes
======== ======= ========================================================

The CRC is the CRC-32C (Castagnoli polynomial 0x1EDC6F41, bit-reflected,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) of the 64 data bytes in the
order byte 0 to byte 63. Its check value over the ASCII string "123456789" is
0xE3069283.

7.3 Commit and head records
---------------------------

Region 4 holds one 64-byte record at each position. The record fields are
listed in this table.

========= ======= =========================================================
Bits      Field   Content
========= ======= =========================================================
15:0      SEQ     Sequence number of the committed transaction (0 in a
                  head record)
21:16     ID      Transaction ID (0 in a head record)
31:24     TYPE    0x01: commit record. 0x02: head record
87:64     HEAD0   Head position of region 0 when the record was formed
119:96    HEAD1   Region 1
151:128   HEAD2   Region 2
183:160   HEAD3   Region 3
215:192   HEAD4   Region 4
479:216   --      Zero, like bits 23:22, 63:32, 95:88, 127:120, 159:152 and
                  191:184
511:480   CRC     CRC-32C of bytes 0 to 59 of the record
========= ======= =========================================================

The heads in the newest persistent record tell recovery where each region's
live entries start. A commit record counts, in each of regions 0 to 3, every
line written on that region's log port at least three cycles before the
record's own write on log port 4 (a line written in cycle c counts for a
record written in cycle c + 3 or later, and not for one written in cycle
c + 2). The commit record of transaction T stays in region 4 (region 4's
head does not pass it) until T has been truncated and a persistent record
carries heads that have passed every line that the commit record counts. The
lines need not be T's own, so the commit record of a transaction without
entries is held by the lines of other transactions written before it, and
not only until its truncation. A commit record therefore outlives every entry
that recovery could still read.

The logger writes a head record when no record is in flight and either the
oldest kept commit record is held only by the heads, or the head of one of
regions 0 to 3 has passed the head that the newest persistent record carries
for it. In the second case the head record never takes the line that is kept
for a head record (below), because a head record cannot retire before the
commit records ahead of it. Region 4's head passes a commit record held only
by the heads once the head record is acknowledged, and space freed in a
slice's region becomes free (section 5) without further input.

Region 4 cannot fill with records that wait for each other. Each End takes a
line of region 4 for its commit record when it is accepted, in the order of
acceptance, and one line is always kept free for a head record. The logger
keeps at most 64 records of region 4 at once (its transaction table), so an
End is also held while the records kept plus the lines reserved would exceed
63, even where region 4 has more lines. Without the
reservation, commit records of later transactions could fill region 4 while
an earlier transaction's commit record waits for a line, and that
transaction's entries would hold every slice's head.

7.4 Recovery and the lap count
------------------------------

Recovery can rely on these properties of the log.

- A line whose CRC checks was written whole by the logger at some time.
- A region's live groups start at the head that the newest persistent record
  carries and follow each other without a gap, each as its data lines and
  then its header line.
- Every entry of a released transaction is persistent, and the commit record
  of a transaction outlives every entry and every earlier line that recovery
  could still read (section 7.3).

Recovery cannot rely on these.

- A group or record whose CRC checks lies before its region's tail. The
  format holds no tail and no lap count, so groups and records of an
  earlier lap, or of a run before the last core reset, follow the tail with
  CRCs that check. In region 4 this also hides which record is the newest.
- The sequence number as an order of groups. Entries are written in the
  order of their Ends, while the sequence number is taken at Begin, so a
  live group can carry a lower number than the group before it. Sequence
  numbers also wrap after 65,536 Begins and restart at 0 after a core reset,
  so one ID and sequence number can name two transactions.

This is an open point of the specification, and the recovery procedure is
not defined until it is settled. The failing case below uses region 0 of 512
lines and no core reset.

1. In lap 1, transaction ID 5 with sequence number 40 writes lines L and M.
   Its group of four entries takes positions 195 to 199 (the undo and redo
   entries of L and M at 195 to 198, the header at 199). It commits, is
   truncated, and region 0's head passes position 200. Region 4's head later
   passes its commit record, whose line is then reused.
2. Transaction ID 9 with sequence number 310 writes line L, commits, and is
   written back, so memory holds its value of L.
3. In lap 2 the logger writes groups at positions 0 to 194, ending with a
   group whose header is at 194. Power fails with region 0's tail at 195 and
   the newest persistent record carrying a head of 150.
4. Recovery reads region 0 from position 150. The groups at 150 to 194 are
   live. The lap 1 group at 195 to 199 follows them, its header's four CRCs
   match its data lines, and it names ID 5 with sequence number 40, so
   recovery reads it as a live group.
5. Region 4 holds no commit record of ID 5 with sequence number 40, so
   recovery takes that transaction as uncommitted and writes its undo entry
   of L. Memory then holds the value of L from before sequence number 40,
   and the committed write of sequence number 310 is lost. Had the stale
   commit record been left beyond region 4's own tail, recovery would have
   written the equally stale redo entry instead.

8 Resets
========

``rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
synchronously inside the logger. The minimum length of each reset, alone or
together, is listed in this table.

============= ================ ==================================================
Reset         Minimum length   Reason
============= ================ ==================================================
``rst_n``     16 ``clk`` and   Synchronizer and distribution stages (4 cycles),
              4 ``apb_clk``    the register slices of every port, and the APB
              cycles           side learning that the core is in reset
``apb_rst_n`` 4 ``apb_clk``    Synchronizer (2 cycles) and the APB handshake,
              and 4 ``clk``    which the core side must see dropped
              cycles
============= ================ ==================================================

A core reset (``rst_n``) clears every transaction, entry, table way, credit,
tag, region position, register and BIST result. The reset reaches the
registers through four synchronous stages, so from the fourth rising edge of
``clk`` after ``rst_n`` falls, and until every register has left reset, every
ready and valid output is low and the inputs without a ready (credits,
acknowledges and writeback done) are ignored. Before that edge the logic
runs on, and its outputs can still change.
An APB access during a core reset completes with ``apb_pslverr`` and has no
effect. An access under way when ``rst_n`` falls completes with
``apb_pslverr`` and no effect, or normally with the value that the register
held before the reset. The logger's partners must reset their log-port,
credit, acknowledge and writeback-done state together with ``rst_n``, because
the logger forgets every outstanding write and release.

The store senders of the cache slices and the coherence agent must be reset
together with ``rst_n``, because the logger forgets every accepted transfer,
open transaction and held line. A store sender that is not reset can resume an
opening store after its prior value, and the store then arrives alone (section
4.7).

An APB reset (``apb_rst_n``) alone resets only the APB interface. The core runs
on, and every register keeps its value. An access cut by an APB reset takes
effect whole or not at all.

Every register of the block leaves a core reset in the same ``clk`` cycle,
the fourth rising edge of ``clk`` after ``rst_n`` rises. ``CTRL.ENABLE`` is 0
after a core reset, so the store and transaction channels stay closed until
software sets it again. An APB access that starts within 4 ``apb_clk`` cycles
after ``rst_n`` rises either completes with ``apb_pslverr`` and no effect, or
completes normally. Later accesses complete normally.

8.1 Reset runs
--------------

Every testbench run starts with both resets held together for their minimum
lengths, and every reset that a run applies is held for its minimum length
unless this section says otherwise. In every run ``stK_ready`` and
``tx_ready`` are checked low from a core reset until ``CTRL.ENABLE`` is set.
The runs ``resets`` and ``reset_crossing`` test the resets, and each case is
listed in this table with the run that covers it. Every row runs in both
simulators (``make sim``), except where the last column says otherwise.

======================================== ================== ======================
Case                                     Run                Simulators
======================================== ================== ======================
Both resets together from the start      ``resets``,        Verilator from random
state (in ``resets`` with random         ``reset_crossing`` values (seeds 5 and
credits, acknowledges and writeback                         9), four-state from
done while they are held)                                   unknown values
``rst_n`` alone in mid-traffic, with an  ``resets``         both
APB write during it
Both resets together in mid-traffic      ``resets``         both
``apb_rst_n`` alone in mid-traffic       ``resets``         both
``rst_n`` between the prior value and    ``resets``         both
the store of an opening store, from the
cycle before the prior's transfer to
five cycles after it (section 4.7)
Store offered in the first ``clk``       ``resets``         both
cycle after ``rst_n``, by a store
sender that is not reset
Begin offered in the first ``clk``       ``resets``         both
cycle after ``rst_n`` alone and after
both resets, its stores in the first
cycle that section 5 allows
Prior values on every channel and a      ``resets``         both
Begin offered in the first ``clk``
cycle after ``apb_rst_n`` alone
APB access in the first ``apb_clk``      ``resets``         both
cycle after ``rst_n`` alone and after
both resets, released at 0, 2.5, 5 and
7.5 ns after an ``apb_clk`` edge
APB write starting in each of the first  ``reset_crossing`` both
six ``apb_clk`` cycles after ``rst_n``
APB access in the first ``apb_clk``      ``resets``         both
cycle after ``apb_rst_n`` alone
``apb_rst_n`` alone after each           ``reset_crossing`` both
``apb_clk`` edge of a write and of a
read
``rst_n`` alone and both resets in each  ``reset_crossing`` both
``clk`` cycle of a write and of a read,
from its start until two ``apb_clk``
cycles after it completes
``rst_n`` alone falling 28 to 48 ns      ``reset_crossing`` both
after the setup edge of a read, between
the acknowledge and the response
APB access offered as ``apb_rst_n`` is   ``reset_crossing`` both
released from both resets, with
``rst_n`` released from 4 ns before to
32 ns after it and across the ``clk``
cycle before the APB side first runs
======================================== ================== ======================

The reset at minimum length always ends just after an ``apb_clk`` edge,
because 4 ``apb_clk`` cycles are longer than 16 ``clk`` cycles. The releases
at the other points of an ``apb_clk`` cycle are therefore longer than the
minimum by up to 7.5 ns. A write and a read both cross from ``apb_clk`` to
``clk`` with the request and back with the acknowledge, and the read also
carries its data back, so the two together step every reset through every
cycle of both crossings. ``apb_rst_n`` alone is stepped in ``apb_clk``
cycles, because the APB interface takes it at its next ``apb_clk`` edge
wherever it is asserted.

Two cases are not covered as asked. The four-state simulator starts the
logger from unknown values, not from random ones, because a random start
there is an option of the simulator that the bench list does not pass.
A store cannot be offered in the first cycle after a core reset by a sender
that keeps to the protocol, because the first store of a transaction follows
its Begin by at least 8 cycles (section 5), so that row uses a store held
through the reset.

9 Memory BIST
=============

Writing ``BIST_CTRL.START`` = 1 starts a memory BIST run if ``CTRL.ENABLE`` is 0
and ``STATUS.IDLE`` is 1. Otherwise the start is refused and
``ERROR.BIST_REFUSED`` is set. The run tests all 66 macros with March C- at the
core clock, the slices' macros in parallel. During the run ``STATUS.BIST_BUSY``
is 1 and every ready and valid output is low. At its end, ``STATUS.BIST_DONE``
is set, ``BIST_FAILn`` hold a 1 for each macro that failed, ``BIST_CYCLES`` holds
the run's length in core cycles (at most 20,000), and the logger's state is as
after a core reset, except that every log port keeps its credits and the
registers keep their values, ``STALLSn`` included, while ``NEXT_SEQ``,
``OPEN_IDS`` and ``REGIONr_HEAD`` show the state after a core reset. The
memory controller is not reset around a BIST run, so credits that it has
returned stay valid. ``STATUS.IDLE`` reads 0 during the run, and 1 within 10
``clk`` cycles after ``BIST_DONE`` is set.

10 Test modes
=============

The three modes are listed in this table.

========== ============= =========== ========================================
Mode       ``test_mode`` ``scan_en`` Behaviour
========== ============= =========== ========================================
func       0             0           Normal operation
mbist      0             0           BIST running, started over APB
shift      1             0 or 1      Scan. ``apb_clk`` domain clocked from
                                     ``clk``, reset synchronizers bypassed,
                                     macro read data from bypass registers
========== ============= =========== ========================================

With ``scan_en`` = 1 every scan chain shifts by one register on each ``clk``
edge, from ``scan_in`` to ``scan_out``.
