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
a strip of top logic along the south edge. It holds 66 SRAM macros and about
290,000 cells (estimate). Its ports, protocols, log format and registers are
given in the Logger interface specification.

1.1 Slice units
---------------

Each slice contains the units listed in this table.

====================  ========================================================
Unit                  Function
====================  ========================================================
``plog_intake``       North-edge input registers, skid buffer with a
                      registered ``st_ready``, pairing of each prior value
                      with its store
``plog_coalescer``    Way table lookup, allocation, same-set forwarding, byte
                      merge and the merge line buffer
``plog_log_buffer``   Four banks of two 64x256 data macros and one 128x64
                      header file each, per-bank arbitration and free lists
``plog_drain``        Group selection, CRC-32C, header packing, credits, tags,
                      region tail and reservation, acknowledge matching
``plog_txn_state``    Per-ID state of the slice (unmerged store counts, entry
                      counts, End queue, done and truncation events)
``plog_slice_bist``   March C- over the slice's 16 macros
====================  ========================================================

1.2 Top units
-------------

The strip contains the units listed in this table. It also holds the boundary
registers of the five log ports, the reset synchronizers and the register stage
of the transaction channel.

====================  ========================================================
Unit                  Function
====================  ========================================================
``plog_txn_tracker``  States of the 64 transaction IDs, Begin and End, done
                      masks, release and truncation
``plog_txn_table``    Two 64x64 files holding each transaction's record
                      (sequence number, region positions)
``plog_commit``       Commit and head records on log port 4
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

An End accepted by the tracker is sent to all four slices. Each slice queues it
and applies it once all stores of the ID that the slice has accepted have been
merged. Applying the End writes the lines of the ID out of the merge line
buffer into the data macros, reserves region space for its entries and makes
its undo and redo entries ready together. The drain writes ready entries in
groups of up to four, as their data lines followed by one header line, through
the log port of the slice. An entry is persistent when its data line and its
group's header line are both acknowledged. When all entries of the ID in the
slice are persistent, the slice reports the ID in its done mask.

When all four slices have reported an ended ID, the tracker sends the release
mask through each slice's north-edge register to its cache slice, and the
commit port writes the commit record on log port 4. Once the record is
acknowledged and all four cache slices have reported writeback done, the
tracker sends the truncation mask. Each slice frees the ways and entries of the
ID and reports its truncation done. The ID is free when all four slices have
reported.

2 Pipelines
===========

The tables give the planned register stages in ``clk`` cycles, one row for each
stage, counted from the register that takes the transfer.

2.1 Slice store path
--------------------

A store passes the stages listed in this table.

=====  ==========  ==========================================================
Stage  Unit        Work
=====  ==========  ==========================================================
S1     intake      North-edge input registers take ``st_*``
S2     intake      Skid buffer with registered ``st_ready``, prior value
                   paired with its store
S3     coalescer   Way files read with the set index (line bits 5:0), valid
                   bits and owners taken from registers
S4     coalescer   34-bit tag and 6-bit owner compared in all four ways and
                   against stores in flight to the set, hit vector registered
S5     coalescer   Way and entry pair allocated, or the redo line found in
                   the merge line buffer
S6     coalescer   Byte merge into the merge line buffer
S7     log buffer  Undo line and header words written
=====  ==========  ==========================================================

S3 and S4 form the known critical path, with a BIST mux ahead of the way file
address and a test mux behind its read data. A store behind another one to the
same set finds the line allocated by the store ahead before the way file has
been written, and the way taken by the store ahead is removed from its free
ways. The single-port data macros see one read when a line that has left the
merge line buffer is touched again, and one write when a redo line leaves the
buffer.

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
E5     drain       ``trk_ended`` sent with its bound, entries of the ID
                   marked ready
=====  ==========  ==========================================================

2.3 Slice drain
---------------

A group passes the stages listed in this table.

=====  ====================================================================
Stage  Work
=====  ====================================================================
D1     Up to four ready entries selected, oldest applied End first, credits
       and tags checked
D2     Data macros and header files read
D3     CRC-32C of each data line, in a register stage of its own
D4     Header line packed from the four headers and their CRCs
D5     ``lg_*`` output register at the south edge
=====  ====================================================================

A group of four entries leaves as four data lines and its header line in five
consecutive cycles when credits allow. A group is closed early when no further
entry is ready, so that an ended transaction does not wait for other traffic.
The CRC is computed when an entry is read because merges change the redo data
until the End. Acknowledges may return in any order and are matched by tag. The
acknowledge stages are part of the release path of section 10.2.

2.4 Top transaction channel
---------------------------

A Begin or End passes the stages listed in this table.

=====  ==========  ==========================================================
Stage  Place       Work
=====  ==========  ==========================================================
T1     west end    Offered Begin or End registered
T2     west end    Offer checked against the state of its ID, ``tx_ready``
                   raised for one cycle when it can be taken
T3     tracker     ID state updated, sequence number assigned to a Begin
T4     strip       ``trk_begin`` or ``trk_end`` sent to all four slices
=====  ==========  ==========================================================

2.5 Top release, commit and truncation
--------------------------------------

The release decision is taken in the tracker in the cycle after the last done
mask arrives (section 10.2). In that cycle the release mask is sent towards the
slices and the commit record is formed for log port 4. Truncation starts when
the acknowledge of the record and the writeback done of all four cache slices
have arrived. A slice may free one ID in each cycle, and the ID becomes free
once all four slices have reported it on ``trk_trunc_done``.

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
fakeregfile_64x64   ``plog_regfile``      8.36 x 28.00   4      2    Coalescer ways (34-bit tag,
                                                                     undo and redo entry
                                                                     numbers), transaction table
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

A header is two 64-bit words. Word 0 (bits 63:0) of an entry in bank b is held
in header file b at address {0, index}. Word 1 (bits 127:64) is held in file b
XOR 1 at address {1, index}. The undo and redo entries of a line are always
allocated in different banks.

File f holds word 0 of the entries of bank f and word 1 of the entries of bank
f XOR 1. A group with n(b) entries in bank b therefore reads n(f) + n(f XOR 1)
words from file f, which is at most the group size of four. The four data
cycles of the group give the read port of each file four cycles, and the header
line is ready for the fifth. If both words of a header were held in one file,
four entries of one bank would need eight reads of that file.

An opening store writes the header words of its undo entry (bank u) and its
redo entry (bank r, with r not equal to u) into files u, u XOR 1, r and r XOR
1. A file can be at most one of u and r, and at most one of u XOR 1 and r XOR
1. No file receives more than two words, and the two transfers of the opening
store give the write port of each file two cycles.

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
``trk_ended_*``                 out      1, 6, 24       End applied (valid, ID, bound). All
                                                        entries of the ID in the slice are
                                                        written before position bound, which is
                                                        the tail plus all reserved lines after
                                                        this reservation, modulo the region size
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
``cfg_enable``                  in       1              Stores are accepted only while it is 1
``cfg_base``, ``cfg_size``      in       40, 24         Region base line and size in lines (at
                                                        least 512), static while enabled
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

While ``bist_busy`` is high all ready and valid outputs of the slice are low,
and after the run the slice is in its reset state. The slice resets itself for
this with its reset or the end-of-run pulse, synchronously.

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

Only the APB request and acknowledge handshake crosses between the clocks, each
way through ``plog_sync``, together with the synchronized resets. In
``test_mode`` the test clock mux clocks the ``apb_clk`` domain from ``clk``,
and each scan chain then lies in one clock domain. Clock gates are the kit's
ICG behind ``plog_clock_gate``, with ``scan_en`` on the test enable so that
gated registers shift.

5.2 Clock tree
--------------

``clk`` enters at the southwest corner. A trunk in the strip runs east to the
centre of the strip and splits there as a balanced H to the clock pins at the
centre of each slice's south edge. The trunk runs on M6 and M7 under a
non-default rule of double width and double spacing, with LVT or SLVT buffers
of the BUFx16f class about every 160 um. The top's registers are clocked from
the same trunk, and their insertion is matched to the mean arrival at the
slices' registers. The route lengths follow from the floorplan of section 8, as
this table shows.

==================================  ==========================  ============
Quantity                            Arithmetic                  Value
==================================  ==========================  ============
East slice clock pin, x             3 x (193 + 10) + 193 / 2    705.5 um
Slice clock pins, y                 strip height                74.3 um
Shortest route to the east slice    705.5 + 74.3                779.8 um
H route to any slice                401 + 203 + 101.5 + 74.3    779.8 um
Trunk segments                      779.8 / 160                 about 5
Delay of a segment                  310 / 5                     about 62 ps
==================================  ==========================  ============

In the H route, 401 um runs from the corner to the centre of the strip, 203 um
from there to the midpoint of a pair of slices and 101.5 um on to a slice's
pin. The insertion budget is built up as this table shows.

==============================================  ============  ==========
Part                                            Arithmetic    Value
==============================================  ============  ==========
Trunk to a slice clock pin                                    310 ps
Slice tree, with M5 wire values for clock nets                280 ps
Insertion at a slice register                   310 + 280     590 ps
Limit                                                         650 ps
Margin                                          650 - 590     60 ps
==============================================  ============  ==========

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
centre of the strip, which is about 401 of the 780 um or 160 ps of the trunk.
The remaining 150 ps of trunk on each side costs 2 x 5% x 150 = 15 ps under
OCV. This and the 20 ps offset of a slice's mean arrival are carried by the
slice port budgets of section 10.4. The figures in this section are estimates
until the flat design has been extracted.

6 Resets
========

``rst_n`` reaches all registers of the block through the same number of
register stages, so that the whole block leaves reset on the fourth rising edge
of ``clk`` after ``rst_n`` rises. The stages are listed in this table.

======  ================  ======================================================
Stage   Place             Register
======  ================  ======================================================
1, 2    strip, west end   ``plog_reset_sync`` (asynchronous assertion,
                          synchronous release)
3       strip             One register for each destination, driving the
                          ``rst_n`` port of each slice and the top's stage 4
4       each slice, top   Registered copy that resets the registers of its
                          level, replicated for fanout where needed
======  ================  ======================================================

``apb_rst_n`` has a separate two-stage ``plog_reset_sync`` in the ``apb_clk``
domain. All other registers use a synchronous reset, because the kit has no
scan flop with an asynchronous reset, and ``test_mode`` bypasses the
synchronizers. The ``rst_n`` port of a slice is therefore a synchronous reset.
Each port holds its ready or valid low while the logic behind it is in reset,
and credits, acknowledges and writeback done are ignored then. The minimum
length of each reset is given in the Logger interface specification, section 8.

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

7.2 Scan
--------

Mux-D scan flops are swapped in after the floorplan, and the chains are
stitched by location after the first global placement. The chains are listed in
this table.

==================  ======  ========================  ============================
Level               Chains  Length                    Block ports
==================  ======  ========================  ============================
``plog_slice`` k    16      within 5% of each other   ``scan_in`` and ``scan_out``
                                                      bits 8 + 16k to 23 + 16k
``plog`` strip      8       within 5% of each other   ``scan_in`` and ``scan_out``
                                                      bits 0 to 7
==================  ======  ========================  ============================

The tester shifts all 72 chains together, and the shift length is that of the
longest chain. The ratio of the chain lengths of the two levels is reported
beside them, and no logic is added to even it out. If both levels have the same
share of registers, chain length goes with the cells for each chain, which are
30,000 / 8 = 3,750 at the top and 65,000 / 16 = 4,060 in a slice. The ratio is
then about 0.92 (estimate).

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

The block is a rectangle of 3:1. The four slices sit in a row against the north
edge in orientation R0, separated by plain channels of 10 um. The strip below
them holds the top logic. Each slice lies directly under the block pins of its
cache slice, and its log port pins lie directly above the block pins of its log
port.

Inside a slice the eight data macros stand in two columns of four against the
west and east edges, with bank b in row b. Their pins lie on one edge on M4,
and the west column is mirrored so that both columns face their pins towards
the centre. The low half of each 512-bit path runs in the west half of the
slice and the high half in the east half, from the store pins on the north edge
to the log port pins on the south edge. The way files sit near the north centre
beside the intake, and the header files near the south centre beside the drain.
Each macro keeps a channel free of cells on its pin side for hold buffers.

In the strip, the log port boundary registers sit under each slice next to its
pins. The tracker, the commit port and the transaction table files sit at the
centre, because the release path runs from any slice to the tracker and back.
The APB block, the synchronizers, the register stage of the transaction channel
and the BIST controller of the top sit at the west end.

The sizes follow from the macros' LEF views and the cell estimates, as this
table shows. They rest on abstract macro views and estimated cell areas, and
are set again from the first synthesis.

====================  ====================================  ============
Quantity              Arithmetic                            Value
====================  ====================================  ============
Data macro            33.25 x 46.80 um                      1,556 um2
Header file           8.36 x 33.60 um                       281 um2
Way file              8.36 x 28.00 um                       234 um2
Macros of a slice     8 x 1,556 + 4 x 281 + 4 x 234         14,509 um2
Cells of a slice      65,000 cells (estimate)               8,500 um2
Slice area at 62%     (14,509 + 8,500) / 0.62               37,111 um2
Slice side            sqrt(37,111) = 192.6, rounded         193 um
Data macro column     4 x 46.8                              187.2 um
Block width           4 x 193 + 3 x 10                      802 um
Block height          802 / 3                               267.3 um
Strip height          267.3 - 193                           74.3 um
Strip utilization     (3,920 + 2 x 234) / (802 x 74.3)      7%
Slice pins, north     697 on 193 um                         3.6 per um
Slice pins, south     1,049 on 193 um                       5.4 per um
Block pins, north     2,788 on 802 um                       3.5 per um
Block pins, south     2,855 on 802 um                       3.6 per um
====================  ====================================  ============

The strip's 30,000 cells are taken at the slice's mean cell area (30,000 x
8,500 / 65,000 = 3,920 um2). The south edge of a slice is the densest, with one
pin in every 3.8 tracks of M5 (48 nm pitch). Slices route on M1 to M6 and the
top on M1 to M7.

9 Power
=======

Each level has a grid of its own, as this table lists.

==============  ====================  ========================================  ==========
Level           Rails                 Straps                                    Power pins
==============  ====================  ========================================  ==========
``plog_slice``  M1, M2                M5, M6                                    M6 straps
``plog``        M1, M2 in the strip   M5, M6 in the strip, M7 over the whole    M9 straps
                                      block to the slices' M6 pins, M8, M9
==============  ====================  ========================================  ==========

The IR drops of the two levels add, so the 3% static IR drop limit is shared
between them. Each share is measured from the level's pins, as this table
shows.

==============  ======  ==========
Level           Share   At 0.63 V
==============  ======  ==========
``plog_slice``  2%      12.6 mV
``plog``        1%      6.3 mV
Block           3%      18.9 mV
==============  ======  ==========

The power of the macros is estimated as this table lists. The power of the
logic is taken from the activity of the workload run of the testbench.

======  ============================  ==============
Level   Arithmetic                    Macro power
======  ============================  ==============
Slice   8 x 4 + 4 x 2 + 4 x 1.5 mW    46 mW (73 mA)
Top     2 x 1.5 mW                    3 mW
Block   4 x 46 + 3 mW                 187 mW
======  ============================  ==============

10 Budgets
==========

10.1 Timing targets
-------------------

Sign-off applies 22 ps of setup and 8 ps of hold uncertainty at each clock, 5%
OCV and a 10% derate on the typical-only macro views. SLVT cells must stay at
or below 32% of the cells of each level. The coalescer lookup (S3 and S4 of
section 2.1) is estimated at about 615 ps of 740 ps at the slow corner in RVT
cells, with the typical macro view.

10.2 Release latency
--------------------

A release must leave within 10 cycles of the last persist acknowledge (Logger
interface specification, section 3.4). From the east slice, the path has the
planned registers listed in this table.

=====  ==========================================  ====================
Cycle  Register                                    Place
=====  ==========================================  ====================
1      Acknowledge boundary register               strip under the
                                                   slice
2      Tag lookup                                  slice
3      Group persistent, entry counts decremented  slice
4      ``trk_done`` register                       slice, south edge
5      Register towards the centre                 strip
6      Tracker done masks and release decision     strip centre
7      Register towards the slices                 strip
8      ``rl`` register, on the output              slice, north edge
=====  ==========================================  ====================

The release leaves in cycle 8, two cycles inside the limit. Inside the slice
this allows three cycles from ``ak_*`` to the ``trk_done`` register and one
cycle from ``trk_release`` to the ``rl`` register, across the 193 um of the
slice. The east slice's pins lie about 305 um from the centre of the strip.
Done events and releases are ID masks, and transactions that finish in the same
cycle leave in the same cycle.

10.3 Throughput
---------------

The testbench prints the figures listed in this table from its workload and
BIST runs, at ``BEAT_W`` = 512.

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

A slice's budget adds to the block's budget what the top spends between the
block pin or strip register and the slice pin, and an allowance of 35 ps for
the clock. The allowance covers the 20 ps by which a slice's mean arrival can
differ from the block's and the 15 ps of OCV on the trunk (section 5.2). All
four slices are placed alike, with their north pins directly under the block
pins and their south pins directly above the strip registers, and one set of
budgets holds in all four placements. The proposed slice budgets are derived in
this table, where the last column is what the slice keeps of the period after
the setup uncertainty.

========================  =======  ======  ====  =====  ======  ========
Slice ports               Dir      Block   Top   Clock  Slice   In slice
========================  =======  ======  ====  =====  ======  ========
``st_*``, ``st_ready``    in, out  330     10    35     375     343
``wb_*``, ``rl_*``        in, out  300     10    35     345     373
South outputs             out      none    365   35     400     318
South inputs              in       none    215   35     250     468
Scan in shift             in, out  3,000   965   35     4,000   5,978
========================  =======  ======  ====  =====  ======  ========

The south outputs are ``lg_*``, the ``trk_*`` outputs, ``sts_*``,
``bist_busy``, ``bist_done`` and ``bist_fail``. The south inputs are ``ak_*``,
``lg_credit``, the ``trk_*`` inputs, ``cfg_*``, ``bist_start`` and ``rst_n``.
The scan ports are ``scan_in``, ``scan_out`` and ``scan_en``.

All figures are in ps, and the slice keeps 740 ps (10,000 ps in shift) minus
the slice budget minus 22 ps. On the north edge the top spends only the 10 ps
of the route across the block's edge. The south outputs leave registers at the
slice's edge, and 318 ps covers their clock-to-output and route to the pin,
while the top keeps 365 ps to reach a strip register. The south inputs leave
468 ps in the slice because ``trk_release`` crosses the slice to the ``rl``
register in one cycle and ``ak_*`` feeds the tag lookup. The minimum delay is 0
ps at all slice ports. Hold across the boundary is checked by flat timing of
both levels with extracted parasitics.

11 Sizing parameter
===================

``BEAT_W`` is the internal beat width. It is planned at 512 and accepted from
128 to 512, and a line then takes 512 / ``BEAT_W`` cycles. The rates fall by
that factor, as this table shows.

==========  =============  ======  =============  ===========
``BEAT_W``  Cycles a line  Store   Opening store  Drain group
==========  =============  ======  =============  ===========
512         1              1       2              5
256         2              2       4              10
128         4              4       8              20
==========  =============  ======  =============  ===========

The locked throughput goals hold the figures at 512. Sign-off runs up to about
110,000 synthesized cells in one level on ASAP7, and the slice estimate of
65,000 cells fits at 512. If trial synthesis of a level gives more, ``BEAT_W``
may be lowered.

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
core reset. Groups and records left from an earlier lap of a region, or from a
run before the last reset, can therefore pass the CRC check beyond a region's
tail. Recovery must not apply them, and the format does not yet tell them from
live ones. This point of the log format is open.
