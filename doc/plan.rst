.. ----------------------------------------------------------------------------
.. plan.rst: logger specification, floorplan and clocking
.. ----------------------------------------------------------------------------

=================================
Matola-PLOG logger: specification
=================================

1 Design
========

``plog`` is the undo/redo persistence logger of a CXL persistent-memory
expander. It sits between the four memory-side cache slices and the memory
controller, and is built in ASAP7 for a 1.35 GHz core clock (740 ps). The block
contains four identical hardened partitions of ``plog_slice`` (instances
``u_slice0`` to ``u_slice3`` from west to east), one for each cache slice, and
a strip of top logic along the south edge. It holds 66 SRAM macros. After
synthesis a slice has 98,893 cells and the top 36,096, about 432,000 cells in
all. Its ports, protocols, log format and registers are given in the Logger
interface specification.

1.1 Slice units
---------------

Each slice contains the units listed in this table.

====================  ========================================================
Unit                  Function
====================  ========================================================
``plog_intake``       Landing register at the north-edge store pins,
                      eight-entry store queue, registered ``st_ready``,
                      pairing of each prior value with its store
``plog_coalescer``    Way table lookup, allocation, replay, forwarding, byte
                      merge and the four-slot merge line buffer
``plog_log_buffer``   Four banks of two 64x256 data macros and one 128x64
                      header file each, per-bank arbitration, free and ready
                      entry lists
``plog_drain``        Group selection, CRC-32C, header packing, credits, 32
                      group records, region tail, reservation and head,
                      acknowledge matching
``plog_txn_state``    Per-ID state of the slice (unmerged store counts, entry
                      counts, End queue, done and truncation events)
``plog_slice_bist``   March C- over the slice's 16 macros
====================  ========================================================

1.2 Top units
-------------

The strip contains the units listed in this table. It also holds the boundary
registers of the five log ports, the registers of the release path and the
reset synchronizers.

====================  ========================================================
Unit                  Function
====================  ========================================================
``plog_txn_channel``  Offer register at the ``tx_*`` pins, ID check and
                      registered ``tx_ready``
``plog_txn_tracker``  States of the 64 transaction IDs, Begin and End, done
                      masks, release and truncation
``plog_txn_table``    Two 64x64 files holding a ring of 64 region-4 records
                      (write counts of the four slice regions, ID, record
                      type)
``plog_commit``       Commit and head records on log port 4, region-4
                      reservation and record retirement
``plog_apb``          APB slave on ``apb_clk`` with one request and
                      acknowledge handshake into ``clk``
``plog_regs``         Register bank in the ``clk`` domain
``plog_bist``         Starts each BIST run, tests the two table files,
                      collects the 66 pass/fail bits and the run length
====================  ========================================================

1.3 Wrappers
------------

Each SRAM, clock gate, clock mux and synchronizer is placed behind a wrapper.
The wrappers are listed in this table.

====================  ========================================================
Module                Contents
====================  ========================================================
``plog_sram_64x256``  64x256 data macro with the BIST mux on its inputs, the
                      BIST comparator and the test mux on its read data
``plog_regfile``      64x64 (``ADDR_W`` = 6) or 128x64 (``ADDR_W`` = 7)
                      register file with the same test logic
``plog_test_mux``     Test-side select of kit cells (AO22 and an inverter),
                      one cell level a bit
``plog_clock_gate``   Kit ICG, with ``scan_en`` on its test enable
``plog_clock_mux``    Test clock select of the ``apb_clk`` domain
``plog_sync``         Two-stage synchronizer with synchronous reset
``plog_reset_sync``   Reset synchronizer with asynchronous assertion, bypassed
                      in ``test_mode``
``plog_crc32c``       CRC-32C of 64 bytes
====================  ========================================================

1.4 Data flow
-------------

A store enters its slice on the north edge. The coalescer looks its line up in
a table of 64 sets of four ways. A store that opens a line arrives as two
transfers, the prior value and then the store. It allocates a way and an entry
pair in two different banks, with the prior value as the undo entry and the
prior value merged with the enabled bytes as the redo entry. Later stores of
the transaction to that line merge into the redo line, which is held in the
merge line buffer while it is in use.

An End accepted on the transaction channel is sent to all four slices. Each
slice queues it and applies it once all stores of the ID that the slice has
accepted have been merged. Applying the End writes the lines of the ID out of
the merge line buffer into the data macros, reserves region space for its
entries and makes its undo and redo entries ready together. The drain writes
ready entries in groups of up to four, as their data lines followed by one
header line, through the log port of the slice. The drain computes each
entry's CRC as it reads the entry. An entry is persistent when its data line
and its group's header line are both acknowledged. When all entries of the ID
in the slice are persistent, the slice reports the ID in its done mask.

When all four slices have reported an ended ID, the tracker sends the release
mask through a strip register and each slice's north-edge register to its
cache slice, and the commit port writes the commit record on log port 4. Once
the record is acknowledged and all four cache slices have reported writeback
done, the tracker sends the truncation mask. Each slice frees the ways and
entries of the ID and reports its truncation done. The ID is free when all
four slices have reported.

2 Pipelines
===========

The tables give the register stages in ``clk`` cycles, one row for each stage,
counted from the register that takes the transfer.

2.1 Slice store path
--------------------

A store passes the stages listed in this table.

=====  ==========  ==========================================================
Stage  Unit        Work
=====  ==========  ==========================================================
S1     intake      ``st_*`` taken into the landing register at the north
                   edge
S2     intake      Landed transfer written into a queue entry and compared
                   with the transfer before it
S3     intake      Oldest transfer issued. A prior value waits until its
                   store has been written
S4     coalescer   Lookup. Way files read with the set index (line bits 5:0)
S5     coalescer   Compare. 34-bit tags compared in all four ways, with
                   forwarded ways, hit vector registered
S6     coalescer   Decide. Way and entry pair allocated, redo line found in
                   the merge line buffer, or the store replayed
S7     coalescer   Access. Way file written, undo line written, redo line
                   fetched from its macro or a buffer slot evicted
S8     coalescer   Merge. Byte merge into the merge line buffer, header words
                   written
=====  ==========  ==========================================================

Each store pin drives one landing register and nothing else, so that the
slice's input budget is spent on wire and the hold buffers of the layout sit
in front of a single register. ``st_valid`` is taken raw and qualified with a
registered copy of ``st_ready``. The payload registers are clocked through a
clock gate that ``st_ready`` enables, and they hold while the channel is
closed.

The queue holds eight transfers and frees each entry in order when it leaves
S7. ``st_ready`` is registered and is raised for the next cycle only while the
held entries, the landed transfer and a possible transfer in the current
cycle, less an entry freed in this cycle, come to fewer than eight. The queue
therefore never overflows. While the coalescer keeps up the channel takes one
transfer in every cycle, so a store takes one cycle and an opening store two.
A store that does not open a line is merged in S8 seven cycles after the
cycle in which it was accepted. The prior value of an opening store waits in
S3 for one cycle, and its store is merged eight cycles after the store
transfer was accepted. The accepted-store count of section 2.2 is raised in
S2.

S4 and S5 form the known critical path, with a BIST mux ahead of the way file
address and a test mux behind its read data. Valid bits and owners of the ways
are held in registers and read in S5. A store that cannot proceed in S6 goes
back to S4, and the two younger stores behind it are dropped and issued again
from the queue, so a waiting store retries every 3 cycles. A store behind
another one to the same set finds the line allocated by the store ahead before
the way file has been written, and the way taken by the store ahead is removed
from its free ways.

A way file read in the cycle of a write to the same address returns the old
word. The way written by S7 in the cycle of a lookup is therefore forwarded to
S5. The same-set check, the tag compare against the written tag and the
written redo entry are registered beside the lookup, and S5 takes them in place
of the file's read data for that way. A way allocated by S6 in the lookup cycle
is forwarded the same way, and one allocated in the compare cycle is taken
directly.

The single-port data macros see one read when a line that has left the merge
line buffer is touched again, and one write when a redo line leaves the
buffer.

An entry pair takes one entry in each of the two banks with the most free
entries, counted with the allocations of the last two cycles. No bank then
holds more than half of the free entries, and a truncation frees whole pairs,
so two banks hold a free entry whenever two entries are free and one
transaction can hold all 128 lines of a slice. A line evicted in S7 into the
bank that S7 reads or writes waits in a one-line parking register until its
bank is free. An allocation swaps its undo and redo banks rather than use the
register, which keeps the register for stores that fetch their redo line.

2.2 Slice End
-------------

An End is applied in the steps listed in this table.

=====  ==========  ==========================================================
Step   Unit        Work
=====  ==========  ==========================================================
E1     txn state   ``trk_end`` queued, at most 64 outstanding, applied in
                   arrival order
E2     txn state   Applied when the count of accepted and unmerged stores of
                   the ID is zero
E3     coalescer   Lines of the ID written from the merge line buffer into
                   the data macros
E4     drain       Two region lines reserved for each entry, in End order,
                   waiting until the space is free
E5     log buffer  Entries of the ID marked ready
=====  ==========  ==========================================================

Ends are applied at least six cycles apart, and the free line count that E4
checks follows a reservation by three cycles. An End with no entry in the
slice is reported done two cycles after it is applied.

The free line count is the region size less the lines booked since the head
that the newest persistent record carries, because recovery reads the region
from that head and the slice's own head runs ahead of it. Booked lines are
those written or reserved. The drain counts them since reset, and the commit
port sends the persistent head on ``trk_persist`` as the number of lines that
it has passed since reset. Both counts are taken modulo 2^25, and their
difference never exceeds the region size, so a full region cannot be taken for
an empty one.

2.3 Slice drain
---------------

A group passes the stages listed in this table.

=====  ====================================================================
Stage  Work
=====  ====================================================================
D1     One data or header line selected into a two-entry request queue,
       oldest applied End first, with its credit, tag and position fixed
D2     Data macro and header file of the entry's bank addressed, unless
       the coalescer's access stage holds that bank
D3     Data line and header word 0 read
D4     Line registered, CRC-32C of each 256-bit half formed
D5     ``lg_*`` output register at the south edge. A header line is packed
       from the four header words and their CRCs
=====  ====================================================================

A group of four entries leaves as four data lines and its header line in five
consecutive cycles when credits allow. A group is closed early when no further
entry is ready, so that an ended transaction does not wait for other traffic.
The CRC is computed when an entry is read because merges change the redo data
until the End. Each half of the line has its own CRC tree, and the halves are
combined with the CRC of a zero line when the header line is formed.

Each group in flight holds one of 32 group records, which is freed when every
line of the group has been acknowledged. A tag is {record, 0, slot} for a data
line and {record, 100} for a header line. Acknowledges may return in any order
and are matched by tag. The acknowledge stages are part of the release path of
section 10.2.

The region head is the start of the group that holds the first entry of the
oldest transaction not yet truncated. The drain keeps each transaction's start
position and finds the head by a scan over the 64 IDs, which takes 73 cycles.
The head moves at most once in each scan. A pulse on ``cfg_restart`` sets the
tail and the head to position 0 and starts the scan again.

2.4 Top transaction channel
---------------------------

A Begin or End passes the stages listed in this table.

=====  ==========  ==========================================================
Stage  Place       Work
=====  ==========  ==========================================================
T1     west end    Offered Begin or End registered
T2     west end    Offer checked against the state of its ID and, for an
                   End, against the region-4 lines. ``tx_ready`` registered
T3     west end    ``tx_ready`` high for one cycle, command sent to the
                   tracker
T4     tracker     ID state updated, sequence number assigned to a Begin,
                   ``trk_begin`` or ``trk_end`` sent to all four slices
=====  ==========  ==========================================================

A transfer takes three cycles, because the offer after a transfer is
registered again in T1.

2.5 Top release and truncation
------------------------------

The release decision is taken in the tracker in the cycle after the last done
mask arrives (section 10.2). In that cycle the release mask is sent towards the
slices and the ID is handed to the commit port for its record. Truncation
starts when the acknowledge of the record and the writeback done of all four
cache slices have arrived. A slice may free one ID in each cycle, and the ID
becomes free once all four slices have reported it on ``trk_trunc_done``.

2.6 Commit and head records
---------------------------

Every record written to region 4 takes one slot of a ring of 64 in the
transaction table, in ring order, and keeps it until it retires. The slot holds
the record's type and ID, and for each slice the count of lines
written on its log port up to the record. The lines are counted at the strip's
boundary register. A commit record retires once a persistent record carries
heads that have passed those counts in every slice region and its transaction
has been truncated. A head record retires once it is persistent. Region 4's
head advances past retired records in ring order.

An ID is reused only once it is free, so only its latest commit record can
belong to a transaction that is not yet truncated. For each ID the commit port
keeps the slot of that record and a live bit, which is set when the record is
written and cleared when the ID is free. The oldest commit record counts as
truncated unless its ID is live with that slot. This holds however many times
the ID has been used since the record was written.

When no record is in flight and three cycles have passed without an
acknowledge, the commit port writes a head record in two cases. The first is an
oldest commit record that only the heads hold, which the head record retires.
The second is a slice head that has passed the head of the newest persistent
record, which frees the space of an End that waits in the slice. In the second
case the head record is written only while two of the 64 lines are free,
because a head record behind the oldest commit record cannot retire before it
and the last line must stay for the first case. At most 8 records are in
flight on log port 4, and a record's tag is the number of its flight slot.

The commit port keeps, for each slice, the number of lines that the head of the
newest persistent record has passed since reset, and sends it to the slice
through a strip register. A write to a slice region's registers counts every
line written before it as passed. The slice's head reaches the commit port a
few cycles after the restart, so head steps are ignored for nine cycles. A
write to region 4's registers sets its tail and head to 0, and records kept from
before it retire without moving the head.

An End is accepted only when region 4 has a line for its commit record besides
one line kept for a head record. The line is reserved when the End is accepted,
and the commit record takes it over when it is written. The lines are counted
against the ring, so commit records and reservations hold at most 63 lines and
the 64th is left for a head record. Without the kept line, commit records
waiting on the heads can fill region 4, and no head record could then be
written to retire them.

3 Memories
==========

3.1 Macros
----------

The 66 macros are the kit's ASAP7 fakeram and fakeregfile views. They are
listed in this table with their LEF sizes.

==================  ====================  =============  =====  ===  ============================
Macro               Wrapper               Size (um)      Slice  Top  Use
==================  ====================  =============  =====  ===  ============================
fakeram7_64x256     ``plog_sram_64x256``  33.25 x 46.80  8      0    Log data. Bank b holds bits
                                                                     255:0 in macro 2b and bits
                                                                     511:256 in macro 2b+1
fakeregfile_128x64  ``plog_regfile``      8.36 x 33.60   4      0    Header files, one for each
                                                                     bank
fakeregfile_64x64   ``plog_regfile``      8.36 x 28.00   4      2    Coalescer ways (34-bit tag
                                                                     and redo entry number),
                                                                     region-4 record ring
==================  ====================  =============  =====  ===  ============================

Both clocks of each two-clock file are tied to ``clk``. The valid bit and owner
ID of each way are held in registers (256 in a slice), so that a reset, a BIST
run or a truncation clears them in one cycle. In ``test_mode`` each wrapper
replaces the read data of the macro by a register that captures its write data,
and the logic behind the macros can then be tested. The macro models of the kit
are stubs or have other ports, so the project writes them. The kit gives the
macros only a typical view, and the figures below that depend on macro timing
or power are estimates.

3.2 Header word placement
-------------------------

A header is two 64-bit words. Only word 0 (bits 63:0) is stored. Word 0 of an
entry in bank b is held in header file b at address {0, index}. Word 1 holds
only the CRC, which the drain computes as it reads the entry. The upper half
of each header file is used only by BIST.

File f then holds only entries of bank f. A group reads n(f) words from file f,
at most the group size of four, each in the cycle in which it reads the entry's
data line. An opening store writes one word into the file of its undo bank and
one into the file of its redo bank, which differ. The placement planned with
word 1 in file b XOR 1 read n(f) + n(f XOR 1) words and wrote two words into a
file, so its proof holds as an upper bound.

4 Partition ports
=================

The ports between a slice and the top are listed in this table, with directions
as seen from the slice. The store channel, release and writeback done lie on
the north edge, and all other ports on the south edge.

==============================  =======  =============  ========================================
Port                            Dir      Width          Description
==============================  =======  =============  ========================================
``st_*``                        in, out  624, 1         Store channel of the Logger interface
                                                        specification, section 2.2, taken from
                                                        the block's ``stK_`` pins without a top
                                                        register and registered at the slice
                                                        edge
``rl_valid``, ``rl_mask``       out      1, 64          Release, from a register at the north
                                                        edge one cycle after ``trk_release``
``wb_valid``, ``wb_id``         in       1, 6           Writeback done, registered and passed on
                                                        as ``trk_wb``
``lg_*``                        out      1, 512, 40, 8  Log port of the region of the slice,
                                                        registered in the slice and again in the
                                                        strip
``lg_credit``                   in       1              Credit, from a strip register
``ak_valid``, ``ak_tag``        in       1, 8           Persist acknowledge, from a strip
                                                        register
``trk_begin_*``                 in       1, 6, 16       Begin accepted (valid, ID, sequence
                                                        number). The slice keeps the sequence
                                                        number for its headers
``trk_end_*``                   in       1, 6           End accepted for an open ID (valid, ID)
``trk_done_*``                  out      1, 64          IDs whose End is applied and whose
                                                        entries in the slice are all persistent,
                                                        each reported once for each transaction.
                                                        An ID without entries in the slice is
                                                        done when its End is applied
``trk_release_*``               in       1, 64          Release broadcast, sent on ``rl_*``
``trk_wb_*``                    out      1, 6           Writeback done taken from ``wb_*``
``trk_trunc_*``                 in       1, 64          IDs to truncate. The slice frees their
                                                        ways and entries, one ID in each cycle
                                                        at most
``trk_trunc_done_*``            out      1, 64          Truncation complete, each ID reported
                                                        once in one or more pulses
``trk_persist``                 in       25             Lines passed since reset by the head
                                                        that the newest persistent record
                                                        carries for the slice's region, modulo
                                                        2^25, from a strip register
``cfg_enable``                  in       1              Stores are accepted only while it is 1
``cfg_base``, ``cfg_size``      in       40, 24         Region base line and size in lines (at
                                                        least 512), static while enabled
``cfg_restart``                 in       1              One-cycle pulse after a write to the
                                                        region's registers. Tail and head
                                                        restart at position 0
``sts_idle``                    out      1              No entry held, no store in the pipeline,
                                                        no End queued and no write outstanding
``sts_head``                    out      24             Region head position
``sts_stall``                   out      1              High in each cycle in which a store
                                                        waits for a way, an entry pair or a line
                                                        held by another ID
``sts_error``                   out      4              One-cycle pulses of STORE_NO_PRIOR (bit
                                                        0), PRIOR_UNPAIRED (1), PRIOR_ON_HELD
                                                        (2) and ACK_UNEXPECTED (3)
``bist_start``                  in       1              Start pulse of the slice's BIST
``bist_busy``, ``bist_done``    out      1, 1           Run in progress, end of run (one cycle)
``bist_fail``                   out      16             Fail bit of each macro, held until the
                                                        next start
``scan_in``, ``scan_out``       in, out  16, 16         Scan chains, outputs tied low in the RTL
                                                        until the chains are stitched
``test_mode``, ``scan_en``      in       1, 1           Test controls of the wrappers and clock
                                                        gates
``clk``, ``rst_n``              in       1, 1           Core clock at the centre of the south
                                                        edge, synchronous reset from the strip
                                                        (section 6)
==============================  =======  =============  ========================================

The slice reports no End or region position to the top. The commit port
counts each slice's lines at the strip's log port register instead (section
2.6).

While ``bist_busy`` is high all ready and valid outputs of the slice are low,
and after the run the slice is in its reset state, because its last reset
stage holds the units in reset while BIST runs (section 6). Log port credits
are not reset by BIST, because the memory controller keeps the buffers that
they stand for.

5 Clocks
========

5.1 Clock domains
-----------------

The block has the clocks listed in this table.

===========  =======  ============  ==============================================
Clock        Period   Modes         Source
===========  =======  ============  ==============================================
``clk``      740 ps   func, mbist   Expander clock spine, block pin at the
                                    southwest corner
``clk``      10 ns    shift         Scan shift clock on the same pin
``apb_clk``  10 ns    func, mbist   APB clock, asynchronous to ``clk``
===========  =======  ============  ==============================================

Between the clocks, the APB request, its acknowledge and the core's reset
state each pass through ``plog_sync``. The address, write data and direction
of a request and the register bank's response cross as held words. Each is
loaded together with the request or acknowledge that qualifies it, and stays
unchanged until the other side has taken it. The response registers and the
APB side's synchronizer of the core reset state have no reset. A core reset
then cannot change a response while the APB side captures it, and the APB
side has the core's synchronized state as soon as an APB reset ends. In
``test_mode`` the test clock mux clocks the ``apb_clk`` domain from ``clk``,
and each scan chain then lies in one clock domain. Clock gates are the kit's
ICG behind ``plog_clock_gate``, with ``scan_en`` on the test enable so that
gated registers shift.

5.2 Clock tree
--------------

``clk`` enters at the southwest corner. A trunk in the strip runs east to the
centre of the strip and splits there as a balanced H to the clock pins at the
centre of each slice's south edge. The trunk runs on M6 and M7 with LVT or
SLVT buffers of the BUFx16f class about every 160 um. The kit's width table
allows no double width (M4 and M5 step from 24 to 120 nm, M6 and M7 from 32
to 160 nm), so every clock wire is drawn at the layer's minimum width. The
top's trunk nets are routed under a non-default rule of double spacing at
that width. The nets of each slice tree that drive only other tree cells
carry a rule of double width and double spacing, which the router draws at
the minimum width and the default spacing, as taper. The leaf nets of the
slice trees stay on the default rule to keep the rows routable. The top's registers are
clocked from the same trunk, and their insertion is matched to the mean
arrival at the slices' registers. The route lengths follow from the
floorplan of section 8, as this table shows.

==================================  ======================================  ============
Quantity                            Arithmetic                              Value
==================================  ======================================  ============
East slice origin, x                1.08 + 3 x (227.34 + 10), up to 0.432   713.23 um
East slice clock pin, x             713.23 + 227.34 / 2                     826.9 um
Slice clock pins, y                 slice origin                            86.4 um
Shortest route to the east slice    826.9 + 86.4                            913.3 um
H route to any slice                470.9 + 237.4 + 118.6 + 86.4            913.3 um
Trunk segments                      913.3 / 160                             about 6
==================================  ======================================  ============

In the H route, 470.9 um runs from the corner to the centre of the strip,
237.4 um (237.3 um west) from there to the midpoint of a pair of slices and
118.6 um on to a slice's pin. The insertion budget is estimated as this table
shows, with the trunk scaled from 310 ps for the 779.8 um route of the first
floorplan.

==============================================  ====================  ==========
Part                                            Arithmetic            Value
==============================================  ====================  ==========
Trunk to a slice clock pin                      310 x 913.3 / 779.8   363 ps
Slice tree, with M5 wire values for clock nets                        280 ps
Insertion at a slice register                   363 + 280             643 ps
Limit                                                                 650 ps
Margin                                          650 - 643             7 ps
==============================================  ====================  ==========

The slice tree figure was estimated for 65,000 cells. The built tree's
insertion and skews are measured by the clock check of section 5.3 and listed
in the README's table of targets and results.

The four slices are identical hardened copies with alike trees, so their
register arrivals differ only by the arrivals at their clock pins. The skew
budget is split as this table shows.

====================================  ====================================  ==============
Part                                  Arithmetic                            Value
====================================  ====================================  ==============
Spread of the four slice clock pins   +/- 20 about their mean               40 ps
Within a slice                                                              60 ps
Over all slice registers              40 + 60                               100 ps
Top registers                         +/- 50 about the mean slice arrival   inside 100 ps
Block                                                                       100 ps
Limit                                                                       120 ps
Margin                                120 - 100                             20 ps
====================================  ====================================  ==============

Paths between a slice and the strip share their clock path only up to the
centre of the strip, which is 470.9 of the 913.3 um of the route. The remaining
442.4 um (about 176 ps) on each side costs 2 x 5% x 176 = 18 ps under OCV. This
and the offset of a slice's mean arrival are checked by flat timing of both
levels with extracted parasitics. The figures in this section are estimates.

5.3 Insertion and skew
----------------------

The insertion limit of 650 ps and the skew limits of 60 ps within a slice and
120 ps over the block are measured on the clock pins listed in this table.

==========================  ===========  =======================================
Pins                        Counted      Reason
==========================  ===========  =======================================
Register clock pins         yes          Launch and capture every register path
Registers behind a gate     yes          At the register's own pin, with the
                                         gate's delay in the arrival
Macro clock pins            yes          Every clock pin of every macro
                                         (``clk``, ``rclk``, ``wclk``), because
                                         the macros launch and capture data
Clock gate clock pins       no           A gate passes the clock and captures
                                         no data
``apb_clk`` registers       no           Asynchronous to ``clk``
==========================  ===========  =======================================

Insertion is the latest rising arrival from the block's ``clk`` pin, or from
the slice's own pin when a slice is measured alone. Skew is the latest minus
the earliest rising arrival over the counted pins of one slice, or of the
whole block. Both are read at the slow corner (SS, 0.63 V, 100 C), where the
delays and their spread are largest, with extracted parasitics, propagated
clocks and no derates. Derates belong to the timing checks, which take the
shared part of two clock paths back out, while 5% early and late on an
arrival of 600 ps would alone read as 60 ps of skew. The flat clock check
(``make check-clock``) measures exactly this on the extracted block, and
``make check-clock-slice`` gives the same measure on the slice alone, with
wires estimated from its DEF.

The stage reports of the flow print a different figure, the clock spread.
It takes the earliest arrival from the early analysis and the latest from
the late analysis, each with the sign-off derates and without credit for the
shared path. On the finished slice it read 64.4 ps, 40.5 ps without the
derates, and 23.8 ps with both ends taken from the late analysis, which is
the skew defined here. Its arrivals also run about 11 ps later than the flat
check's at both ends, which moves the insertion and not the skew. No limit
is judged on the spread.

6 Resets
========

``rst_n`` reaches all registers of the block through four register stages, so
that the whole block leaves reset on the fourth rising edge of ``clk`` after
``rst_n`` rises. The last stage is replicated, because a single register cannot
reach a whole level in one cycle. The stages are listed in this table.

======  ================  ======================================================
Stage   Place             Register
======  ================  ======================================================
1, 2    strip, west end   ``plog_reset_sync`` (asynchronous assertion,
                          synchronous release)
3       strip             One register for each slice, driving its ``rst_n``
                          port, and one for the strip
4       strip             Fifteen registers, one for each unit or group of
                          boundary registers, each driving a local tree
4       each slice        Seven registers, one for the BIST controller and the
                          log port credits and one for each of six unit groups
======  ================  ======================================================

While BIST runs, the fourth stage holds the unit logic of both levels in
reset, but not the APB interface, the register bank, the BIST controllers,
the log port boundary registers or the credits. ``apb_rst_n`` has a separate two-stage
``plog_reset_sync`` in the ``apb_clk`` domain. All other registers use a
synchronous reset, because the kit has no scan flop with an asynchronous reset,
and ``test_mode`` bypasses the synchronizers. The ``rst_n`` port of a slice is
therefore a synchronous reset. Each port holds its ready or valid low while the
logic behind it is in reset, and credits, acknowledges and writeback done are
ignored then. The minimum length of each reset is given in the Logger interface
specification, section 8.

7 Memory BIST and scan
======================

7.1 Memory BIST
---------------

Memory BIST runs March C- on all macros at the core clock. March C- takes ten
operations for each word, so the run length is set by the 128-word header
files, as this table shows.

==================================  ======  ============================
Macro                               Words   Cycles
==================================  ======  ============================
fakeregfile_128x64                  128     10 x 128 = 1,280
fakeram7_64x256                     64      10 x 64 = 640
fakeregfile_64x64                   64      10 x 64 = 640
Run, all controllers in parallel            about 1,300 (limit 20,000)
==================================  ======  ============================

Each slice's controller drives one 7-bit address to its 16 macros in parallel,
and the 64-word macros are enabled only while address bit 6 is 0. The top's
controller starts the four slices, tests the two table files and collects the
66 pass/fail bits, the done bit and the cycle count for the registers. A start
is accepted only while the logger is disabled and idle (Logger interface
specification, section 9).

The test logic adds one cell level on each macro input (the BIST mux) and one
on its read data (the test mux). The BIST comparators read the macro outputs
ahead of the test mux, and the test mux is then not on the compare path.
Both muxes are ``plog_test_mux``, an AO22 kit cell a bit with the select's
inverter on the test side. Written as expressions, synthesis merged them into
the functional logic beside them, which left 30 slice pins and 7 top pins at
two or three levels (run 19).

These levels are counted on each level's routed netlist by ``make
check-test-levels``. A net is test-side when it comes from ``test_mode``,
``scan_en``, a scan input or a BIST port, from a register of the BIST
controller (``u_bist``), from a bypass register (clocked through a clock gate
enabled by ``test_mode``), or from combinational cells whose inputs are all
test-side or constant. Every combinational cell with a test-side input counts
as one level, whether it is a mux of its own or merged into functional logic.
The count is taken on the worst path from a functional register, port or macro
to each macro input, and from each read-data pin to a functional register,
port or macro. Buffers and inverters are not counted, and the comparators and
fail registers are left out of the read-data paths. A pin whose functional
value is constant has no functional path and is listed apart. The check fails
when any pin has more than one level.

7.2 Scan
--------

Mux-D scan flops are swapped in before the core is sized, and the chains are
stitched by location after the first global placement. The chains measured on
the placed databases are listed in this table.

==================  ======  =================  =========  ============================
Level               Chains  Length (flops)     Spread     Block ports
==================  ======  =================  =========  ============================
``plog_slice`` k    16      1,397 to 1,398     0.07%      ``scan_in`` and ``scan_out``
                                                          bits 8 + 16k to 23 + 16k
``plog`` strip      8       1,252 to 1,253     0.08%      ``scan_in`` and ``scan_out``
                                                          bits 0 to 7
==================  ======  =================  =========  ============================

The chains of each level must lie within 5% of each other. The tester shifts
all 72 chains together, and the shift length is that of the longest chain. A
top chain is 0.90 of a slice chain. The ratio is reported beside the chains,
and no logic is added to even it out.

The timing modes are set by case analysis as this table lists.

======  =============  ===========  ============  ========
Mode    ``test_mode``  ``scan_en``  BIST selects  ``clk``
======  =============  ===========  ============  ========
func    0              0            inactive      740 ps
mbist   0              0            active        740 ps
shift   1              free         inactive      10 ns
======  =============  ===========  ============  ========

Leaving ``scan_en`` free in shift times both the shift paths and the capture
paths, for setup at the slow corner and for hold at the fast corner.

8 Floorplan
===========

The block is a rectangle of about 3:1. The four slices sit in a row against the
north edge in orientation R0, separated by plain channels of 10 um. The strip
below them holds the top logic. Each slice lies directly under the block pins
of its cache slice, and its log port pins lie directly above the block pins of
its log port.

Inside a slice the eight data macros stand in two columns of four against the
west and east edges, with bank b in row b. Their pins lie on one edge on M4,
and the west column is mirrored so that both columns face their pins towards
the centre. The low half of each 512-bit path runs in the west half of the
slice and the high half in the east half, from the store pins on the north edge
to the log port pins on the south edge. The way files sit near the north centre
beside the intake, and the header files near the south centre beside the drain.
Each macro has a halo of 1.08 um without rows and a soft channel on its pin
side for hold buffers, 5.4 um wide on a data macro and 3.24 um on a register
file. The register files stand in facing pairs, and each pair starts a whole
number of 0.432 um periods (the site, M3 and M5 pitches together) after the
first, so that every file's pins meet the routing tracks alike.

In the strip, the log port boundary registers sit under each slice next to its
pins, and the transaction table files at the centre. The transaction channel
is held at the west end by a placement group, because its 370 ps port budget
leaves no time to cross the strip. The tracker, the commit port, APB and the
top's BIST controller are placed by timing alone, and come to lie near the
centre, because the release path runs from any slice to the tracker and
back. Groups that held them at the centre and at the west end cost 900 ps,
since only their registers keep their names after synthesis and the logic
between them spread. The channels between the slices hold no cells: a soft
placement blockage covers the core above the strip up to the slices' north
edge. A channel of eight rows (2.16 um) above the slices holds the buffers of
the north ports.

The sizes follow the synthesis of the delivered layout, as this table shows.
The cell area is taken after the swap to scan flops.

====================  ================================================  ==================
Quantity              Arithmetic                                        Value
====================  ================================================  ==================
Data macro            33.25 x 46.80 um                                  1,556 um2
Header file           8.36 x 33.60 um                                   281 um2
Way file              8.36 x 28.00 um                                   234 um2
Macros of a slice     8 x 1,556 + 4 x 281 + 4 x 234                     14,509 um2
Cells of a slice      101,208 cells, 24,894 of them registers           16,916 um2
Slice core at 62%     (16,916 + 14,509) / 0.62                          50,685 um2
Slice core width      sqrt(50,685) = 225.1, up to the 0.27 um row       225.18 um
Slice core height     225.18 less 1.08 um steps to a die of at          224.10 um
                      most 51,600 um2
Slice die             core + 2 x 1.08 each way                          227.34 x 226.26 um
Data macro column     4 x 46.8 + 2 x 1.08                               189.4 um
Block width           4 x 227.34 + 3 x 10 + 2 x 1.08, on 0.432 um       941.76 um
Slice origin, y       941.76 / 3 - 1.08 - 2.16 - 226.26, up to 4.32     86.4 um
Block height          86.4 + 226.26 + 2.16 + 1.08                       315.90 um
Block area            941.76 x 315.90                                   0.298 mm2
Strip height          86.4 - 1.08 - 1.08                                84.2 um
====================  ================================================  ==================

The top has 38,522 cells. Slice origins are kept on a 0.432 um grid common to
rows, sites and the pin layers' tracks. The pin counts are listed in this
table.

====================  ============  =============================================
Edge                  Pins          Note
====================  ============  =============================================
Slice, north          697
Slice, south          1,018         97.7 um of edge at the 0.096 um pin pitch
Block, north          2,788
Block, south          2,855
====================  ============  =============================================

Signals route on M2 to M6 in a slice and on M2 to M7 at the top.

9 Power
=======

9.1 Grids
---------

Each level has a grid of its own, as this table lists.

==============  ==============================================  ==========
Level           Straps                                          Power pins
==============  ==============================================  ==========
``plog_slice``  M5 0.12 um at 4.32 um pitch, M6 0.288 um at     M6
                8.64 um
``plog``        M5 and M6 in the strip as in a slice, M7 0.544   M9
                um pairs at 8.41 um and a second pair at each
                slice centre, M8 1.6 um over every M6 stripe
                of the slices, M9 1.6 um pairs at 8.41 um
==============  ==============================================  ==========

Both levels have rails on M1 and M2, and each memory has its own M5 straps at
2.16 um pitch. The top's M7, M8 and M9 straps run over the whole core, and
every M9 strap is a power pin, so the supply enters over the whole area. M8
and M9 carry power only. The strip's M6 straps end below the slices, and one
M6 pair lies at the top edge of the north port channel, more than 1 um above
the slices' north pins. The M5 stubs that tie the channel's rails to that pair
then keep clear of the pins, and none of them has to be taken out at routing.

A slice's supply pins are its 25 M6 stripes of each net, 0.288 um wide at
8.64 um pitch, across the full slice width. The top's M7 straps cross them,
with a via array at every crossing, and each M8 strap lies over one stripe, so
each M6 to M7 joint has its M7 to M8 array stacked above it. The M7 and M9
pitch is the slice step of 235.44 um divided by 28, so that every slice sees
the same grid. A division by 27 would come closer to the stripe pitch, but
puts a strap just outside each slice edge, where the channel's M6 straps then
end too close to the slice.

Around the centre of each slice the straps stand as this table lists, with c
the slice's centre x. The M7 gaps are 0.096 um within the inner pair and
0.256 um to the outer pair. The M9 straps are 1.04 um apart, above the 1.0 um
spacing that wide M8 and M9 need.

=========  ================  ================
Layer      VDD               VSS
=========  ================  ================
M7 inner   c - 0.32 um       c + 0.32 um
M7 outer   c + 1.12 um       c - 1.12 um
M9         c - 1.32 um       c + 1.32 um
=========  ================  ================

Over the strip, the M7 pairs take 1.09 um of every 8.41 um (13%), against 10%
at the 10.8 um pitch of the first layout. The four outer pairs take another
4.4 um of the strip's width.

9.2 IR drop budget
------------------

The IR drops of the two levels add, so the 3% static IR drop limit is shared
between them. Each share is measured from the level's own pins at the
typical supply of 0.7 V, as this table shows.

==============  ======  ==========
Level           Share   At 0.7 V
==============  ======  ==========
``plog_slice``  1.5%    10.5 mV
``plog``        1.5%    10.5 mV
Block           3%      21 mV
==============  ======  ==========

9.3 Top drop
------------

The top carries the current of the four slices (132.8 mW each) and of the
strip (about 41 mW). The drop analysis joins each slice to its M6 stripes at
the slice's centre x, so all of a slice's current enters there, 189.7 mA on
each rail or 7.6 mA on each stripe. The worst path runs along one stripe from
that point to the nearest joints and up to M9, whose straps are the sources.

The stripe has 1.32 ohm/um (0.38 ohm per square at 0.288 um). The inner joint
lies 0.32 um from the centre (0.42 ohm) and the outer one 1.12 um (1.48 ohm),
so the inner joint takes 5.9 mA and the outer 1.7 mA. In the first layout
the nearest M7 straps stood 4.8 um and more (6.3 ohm) from the centres of the
worst slices, which gave most of its drop of 5.8% and 6.3%. The elements of the worst path are listed
in this table, with ASAP7's cut resistances of 8.2 ohm (V6, V7) and 6.3 ohm
(V8) and 0.401 ohm per square on M8.

======================  ==============  ==========  =======  ========
Element                 Size            Resistance  Current  Drop
======================  ==============  ==========  =======  ========
M6 stripe               0.32 um         0.42 ohm    5.9 mA   2.49 mV
V6 array                4 x 7 cuts      0.29 ohm    5.9 mA   1.73 mV
V7 array                21 x 7 cuts     0.056 ohm   5.9 mA   0.33 mV
M8 strap to M9          1.0 um, 1.6 um  0.25 ohm    7.6 mA   1.90 mV
V8 array                14 x 14 cuts    0.032 ohm   7.6 mA   0.24 mV
Total                                                        6.7 mV
======================  ==============  ==========  =======  ========

The 6.7 mV are 0.96% of 0.7 V, inside the 1.5% share. The figure is an upper
bound, because it takes each joint at the middle of its via array and lets the
whole stripe current run along M8. The arrays are 0.54 um (V6, V7) and 1.6 um
(V8) wide, and the inner M7 strap and the M9 strap overlap by 0.07 um, so the
nearest cuts lie closer than the middles. Both rails have the same path,
mirrored about the centre.

9.4 Macro power
---------------

The power of the macros is estimated as this table lists. The power of the
logic is taken from the activity of the workload run of the testbench.

======  ============================  ==============
Level   Arithmetic                    Macro power
======  ============================  ==============
Slice   8 x 4 + 4 x 2 + 4 x 1.5 mW    46 mW (73 mA)
Top     2 x 1.5 mW                    3 mW
Block   4 x 46 + 3 mW                 187 mW
======  ============================  ==============

Sign-off counts each macro at these figures alone. It adds a macro's
estimate to the power that its Liberty view states, so it reads copies of
the kit's views with their power groups taken out. On that basis the
static drops are as this table lists, each against its level's share of
1.5%.

======  =============  ==========  ==========  ==========
Level   Power          VDD drop    VSS drop    Run
======  =============  ==========  ==========  ==========
Slice   91.1 mW        1.24%       0.58%       41
Top     395.3 mW       0.60%       0.47%       43
======  =============  ==========  ==========  ==========

The top's power holds each slice at the figure of the slice's own whole
sign-off run. That figure is below the 132.8 mW that section 9.3 takes for
each slice, so the bound derived there holds.

10 Budgets
==========

10.1 Timing targets
-------------------

Sign-off applies 22 ps of setup and 8 ps of hold uncertainty at each clock, 5%
OCV and a 10% derate on the typical-only macro views. SLVT cells must stay at
or below 32% of the cells of each level. The coalescer lookup (S4 and S5 of
section 2.1) is estimated at about 615 ps of 740 ps at the slow corner in RVT
cells, with the typical macro view.

10.2 Release latency
--------------------

A release must leave within 10 cycles of the last persist acknowledge (Logger
interface specification, section 3.4). From the east slice, the path has the
registers listed in this table.

=====  ==========================================  ====================
Cycle  Register                                    Place
=====  ==========================================  ====================
1      Acknowledge boundary register               strip under the
                                                   slice
2      Acknowledge edge register, with the state   slice
       of its group record
3      Persist register                            slice
4      ``trk_done`` register                       slice, south edge
5      Done register                               strip under the
                                                   slice
6      Tracker done masks and release decision     strip centre
7      Release register                            strip under the
                                                   slice
8      ``rl`` register, on the output              slice, north edge
=====  ==========================================  ====================

The release leaves in cycle 8, two cycles inside the limit. Inside the slice
``trk_release`` crosses the 219 um core to the ``rl`` register in one cycle.
The east slice's pins lie about 345 um from the tracker at the centre of the
strip. Done events and releases are ID masks, and transactions that finish in
the same cycle leave in the same cycle.

10.3 Throughput
---------------

The testbench prints the figures listed in this table from its workload and
BIST runs, at ``BEAT_W`` = 512. Each figure is measured with the store channel
and the drain running alone, not sharing a slice's banks.

===========================  ============  ========
Figure                       Planned       Limit
===========================  ============  ========
``drain_cycles_per_group``   5             5.0
``store_cycles``             1             1.0
``open_store_cycles``        2             2.0
``release_latency_max``      8             10
``mbist_cycles``             about 1,300   20,000
===========================  ============  ========

One 64-byte line in each cycle at 1.35 GHz is 86.4 GB/s on each store channel
and each log port. Four of the five lines of a group carry entries, so a slice
writes entries at up to 69.1 GB/s.

10.4 Port budgets
-----------------

The port budgets of the block are listed in this table. They count from the
mean clock arrival at the registers, and the minimum delay is 0 ps at all
ports.

==================================  ==============================  ==============
Ports                               Edge                            Budget
==================================  ==============================  ==============
``stK_*`` in and ``stK_ready`` out  north, above slice K            330 ps
``rlK_*`` out, ``wbK_*`` in         north                           300 ps
``lgK_*``, ``akK_*``                south, ``lg4_`` at the centre   400 ps
``tx_*``                            west                            370 ps
``apb_*``                           west                            4 ns
``scan_*``, ``test_mode``           west                            3 ns in shift
==================================  ==============================  ==============

A slice budget is the time that the top spends outside the slice, between the
slice pin and the block pin or strip register at the other end, counted from
the slice's mean clock arrival. The late (setup) budget is taken from the
routed top at SS and the early (hold) budget from it at FF, each with at least
20% margin on the top's share: the late budget is the block's budget plus 1.2
times the top's share (or 1.2 times the whole use for a path from a strip
register), and the early budget is 0.8 times the measured early use, or 1.2
times it where it is negative, rounded outward to 5 or 10 ps. The budgets
were set from the uses that flat timing (section 10.5) read on the routed top
of run 15, at the worst of the four placements, in ``func`` and ``mbist``.

The store channel and writeback done are the exceptions. On the first routed
top their inputs took hold cells in the 2.16 um port-buffer channel for FF,
which cost 90 to 130 ps at SS, and the store channel failed setup by 46 ps.
Their top share is now the port buffer and wire alone, about 66 ps at SS
counted from the slice's mean arrival, so the late budget is 330 + 1.2 x 66,
or 410 ps, and 300 + 1.2 x 66, or 380 ps. The slice takes these inputs into
landing registers at its north pins and pads their hold between the pins and
those registers. Without hold cells in the top, their data reach the slice
pins 30 to 35 ps ahead of the slice's mean clock arrival at FF, because the
top's reference registers are taken at their early arrival, 5% ahead on the
clock paths that the two levels do not share. The early budget was 1.2 x -33,
or -40 ps.

On the slice outline of the die area goal, with the strip's clock 8 ps after
the slices' and every store input's port buffer stepped down to the slowest
regular buffer where its hold was short, the top's sign-off still read the
store channel's hold 0.2 ps short at slice 0's pins (run 28): in the
top's reading the data reach those pins 40.2 ps ahead of the slice's mean
arrival. The early budget is now -45 ps, 1.12 times that reading rather
than the 1.2 times of the rule above: -50 ps would cost the slice's landing
paths about 17 ps more at SS than -40 ps, more than a late budget cut can
give back within the top's share. The late budget is 400 ps, which gives
the slice back the setup time that the extra padding costs; the top's
repair stage read 64 ps of setup in hand at these pins.

The window between these two budgets is narrow at the landing registers: a
padding cell costs about 2.6 times its FF delay at SS in RVT, with the 5%
derates, and RVT chains left the store inputs 2.8 ps short of setup with
1.9 ps of hold in hand (run 18). The slice's repair stage therefore turns
the buffers between these pins and their first gate into SLVT, whose delay
at SS is about 1.7 times that at FF against 1.9 for RVT in the kit's tables,
and pads hold again where the faster cells leave it short. The top passes
both groups with a port buffer and wire alone: its port buffers there are
kept out of its repair, so it adds no hold cell. The top's own credit and
acknowledge inputs, with 400 ps and 0 ps budgets into strip registers, get
SLVT chains in the same way.

The slice budgets are listed in this table with the uses that flat timing
read on the block of run 16. All four slices are placed alike, and one set of
budgets holds in all four placements. A use is the worst of the four, with
its slice.

==========================  ====  ======  ==========  =================  ================
Slice ports                 Dir   Late    Early       Use at SS, late    Use at FF, early
==========================  ====  ======  ==========  =================  ================
``st_*``                    in    400     -45         432.2 (slice 1)    -7.5 (slice 2)
``st_ready``                out   410     -10         393.9 (slice 2)    -10.3 (slice 3)
``rl_*``                    out   380     -10         364.2 (slice 2)    -4.6 (slice 3)
``wb_*``                    in    380     -40         403.4 (slice 3)    -16.0 (slice 2)
``lg_credit``               in    270     5           215.3 (slice 1)    1.4 (slice 3)
``lg_*``                    out   300     5           278.8 (slice 3)    18.2 (slice 0)
``ak_*``                    in    200     0           195.9 (slice 0)    1.1 (slice 3)
``trk_*`` inputs            in    480     40          500.9 (slice 3)    6.6 (slice 2)
``trk_*`` outputs           out   510     -5          432.6 (slice 2)    6.6 (slice 1)
``rst_n``                   in    460     10          376.6 (slice 3)    -1.9 (slice 2)
``cfg_*``                   in    540     30          502.4 (slice 0)    49.9 (slice 2)
``sts_*``                   out   400     -5          399.1 (slice 3)    12.2 (slice 1)
``bist_start``              in    460     35          405.7 (slice 3)    41.8 (slice 1)
``bist_busy``, ``_done``,   out   420     20          389.9 (slice 2)    18.4 (slice 1)
``bist_fail``
``scan_*``, outside shift   both  400     0           no path (idle)     no path
Every port in shift mode    both  3,500   as above
==========================  ====  ======  ==========  =================  ================

The uses of run 16 include the hold cells that the top still adds, so they
are not the top's share alone. The store inputs read 432 ps against 410,
because the top keeps one hold cell on each of them: its own check reads the
slice's timing view, whose hold requirement at the pin follows the slice's
padding for -40 ps, and adds the derate of the top's clock paths once more.
Flat timing, which has no such split, has 34 ps of hold or more in hand on
these bits and misses setup by 8.9 ps. The tracker inputs read 501 ps
against 480 and 6.6 ps against 40 ps, with 66 ps of setup and 25 ps of hold
in hand at the flat level, because the top pads the near slices' tracker
paths in the strip, where it has room. The late budget of 480 ps for them
is below 1.2 times the measured use, since a window from 40 ps to 560 ps left
the slice too little to pad hold and still meet setup. The ``trk_*`` and
``cfg_*`` inputs leave the slice the least time, so the slice registers them
at its south pins. In shift mode every port has the tester's late budget of
3,500 ps, and keeps its early budget, because the same top registers and
wires drive the slice pins in every mode.

10.5 Flat timing
----------------

Flat timing reads both levels' routed netlists, each slice's extracted
parasitics at its instance and the top's own, with the top's constraints and
the slices' case analysis, in every mode at SS and FF (``make
flat-timing``). For each slice and port group it reports the worst setup and
hold slack of the paths that cross the boundary, and where the worst path of
each crosses it, the use of the budget as an offset from the slice's mean
clock arrival: for an input the arrival at the first pin inside the slice,
for an output the time that the top needs after the pin. The budgets of
section 10.4 are set from these uses. Every path that crosses a slice
boundary must meet setup at SS and hold at FF in every mode and placement,
and the check fails otherwise. The block's own ports count there from the
mean arrival of all the block's registers, which at FF lies about 80 ps after
the strip's registers, since the strip's clock is padded with cells to the
slices' arrival at SS. The top's sign-off times them from the strip's
registers.

11 Sizing parameter
===================

``BEAT_W`` is the internal beat width. The specification accepts it from 128 to
512, and a line then takes 512 / ``BEAT_W`` cycles. The rates fall by that
factor, as this table shows.

==========  =============  ======  =============  ===========
``BEAT_W``  Cycles a line  Store   Opening store  Drain group
==========  =============  ======  =============  ===========
512         1              1       2              5
256         2              2       4              10
128         4              4       8              20
==========  =============  ======  =============  ===========

``BEAT_W`` is set to 512. The specification's throughput (one store each
cycle, a group of four entries and its header in five cycles) and the
sign-off goals that hold it are met only at 512, and every narrower width
misses them by the factor in the table. The slice then has 98,893 cells
against the 65,000 planned (52% more) and the top 36,096 against 30,000, both
within sign-off's bar of 1.5 times the specification's cell counts. The RTL
is built for 512 only: its datapath does not take a narrower beat, so no
other width has been synthesized or counted.

12 Recovery
===========

After a power failure, software reads the log (Logger interface specification,
section 7) before the logger is enabled again. A record or an entry is taken
only if its CRC-32C checks. The newest valid record in region 4 gives the five
region heads. Each of regions 0 to 3 is read from its head as a run of groups.
A group of n entries is n data lines followed by a header line whose slots 0 to
n - 1 hold headers with matching CRCs and whose other slots are zero. Region 4
is read from its head for the commit records.

A transaction is named by its ID and sequence number together, because an ID is
reused and its earlier use can still be in the log. Redo entries of
transactions that have a commit record are written to memory in the order of
their commit records. Undo entries of all other transactions are written after
them. This order is correct because a line is held by one transaction at a time
until truncation, and the prior value of an uncommitted transaction already
holds the writes of all committed transactions on that line. A transaction
without a commit record can have been released and partly written back, but all
of its entries were persistent before its release, and its undo entries restore
all its lines. A commit record outlives all entries that recovery can read
(Logger interface specification, section 7.3).

The log format carries no lap count, and sequence numbers restart at 0 after a
core reset. Groups and records from an earlier lap of a region, or from a run
before the last reset, can therefore pass the CRC check beyond a region's tail.
Recovery must not apply them, and the format cannot yet tell them from live
ones. This is an open point of the specification. What recovery can and cannot
rely on, and a failing case, are given in the Logger interface specification,
section 7.4.
