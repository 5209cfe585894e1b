.. ----------------------------------------------------------------------------
.. design_review.rst: design review findings, fixes and cover
.. ----------------------------------------------------------------------------

=================================
Matola-PLOG logger: design review
=================================

1 Scope
=======

The review was done on the plan by reading, before any RTL was written, with
only the requirements and the plan at hand. Concrete cases were worked through
step by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case are recorded. Each
fix was made in the plan and the specifications before the RTL. Findings M1 and
M2 were found later by the protocol models and fixed in the RTL.

2 Findings
==========

The findings are listed in this table. Section numbers in it refer to the
Logger interface specification unless the Logger specification is named. The
cover names the testbench run (``+test=`` name) or check that closes each
finding, and "not yet run" where that check has not been run.

====  ==================================  ========  ==================================  ==========================
No.   Failing case                        Severity  Fix                                 Cover
====  ==================================  ========  ==================================  ==========================
R1    A reused ID sends a first store to  serious   Way valid bits and owner IDs are    Testbench run review (R1
      a line that its earlier use held.             held in registers, and truncation   test), message model
      The way was left valid, so the                clears every way and entry of the
      store hits it, allocates no undo              ID in one cycle. The ID is free
      entry and merges into a freed                 only when all slices have
      entry.                                        truncated it.
R2    A store of X is accepted and waits  serious   Each slice counts accepted and      Testbench run review (R2
      for a way. End X is applied in the            unmerged stores for each ID and     and C5 test), message
      meantime, and X is released                   applies an End only when the count  model
      without that store's undo entry.              is zero.
R3    A single store opens a line and     serious   Applying an End first writes the    Testbench run review (R3
      End follows. The redo line is                 ID's lines from the merge line      test)
      still in the merge line buffer,               buffer into the data macros.
      and the drain reads the macro,
      which holds stale data, under a
      valid CRC.
R4    Four ready entries in one bank      serious   Only word 0 of a header is stored,  Testbench run workload
      need eight words from one                     in file b for bank b, and the       (backlog of full groups,
      single-port header file, and the              drain computes the CRC as it reads  ``drain_cycles_per_group``
      group takes eight cycles instead              the entry (Logger specification,    at most 5.0)
      of five.                                      section 3.2).
R5    One group holds the last entries    serious   Done events and releases carry a    Testbench run review (R5
      of four transactions. With one ID             64-bit ID mask with a valid bit.    test), release latency
      a cycle on the release port the                                                   assertion in every run
      fourth release leaves at cycle 11,
      and at cycle 23 over four slices.
R6    An open transaction's early undo    serious   Undo and redo entries become ready  Testbench run review (R6
      group sits at a region's head.                together when the End is applied,   test, region 2 near its
      Later groups fill the region, its             and region space for all of them    minimum), message model
      redo entries cannot drain after               is reserved in End order. A region
      its End, and the head never moves.            holds at least two lines for each
                                                    entry of its slice.
R7    After a core reset the way files    serious   Valid bits are held in registers.   Testbench run resets (R7
      look valid, and the memory                    The partners reset their log-port,  test)
      controller returns credits and                credit, acknowledge and writeback
      acknowledges for writes issued                state with ``rst_n`` (section 8),
      before the reset, which mark new              and inputs without a ready are
      entries persistent.                           ignored during reset.
R8    Mode shift held ``scan_en`` at 1,   serious   Mode shift holds ``test_mode`` at   Slice sign-off run 12
      so capture paths, including those             1 and leaves ``scan_en`` free, and  passes shift (hold
      through the test clock mux and the            shift and capture are both timed    +15.1 ps). Flat timing
      macro bypass registers, were timed            at 10 ns.                           run 13 times shift and
      in no mode.                                                                       capture at both levels:
                                                                                        hold misses by 5.2 ps on
                                                                                        log port 3 (open)
R9    ``tx_ready`` came from the tracker  serious   A register at the west end of the   Placement run 7: ``tx_``
      at the centre of the strip, about             strip drives ``tx_ready`` (section  inputs +108.3 ps,
      400 um from its pin, which needs              2.5).                               ``tx_ready`` +141.2 ps at
      360 to 515 ps against 348 ps                                                      the slow corner. Sign-off
      available.                                                                        port check at both
                                                                                        corners not yet run
R10   The east slice's clock pin is 779   serious   Trunk on M6 and M7 with double      Clock check run 13 (flat,
      um from the corner, not 735 um,               width and spacing and LVT or SLVT   extracted): insertion
      and a slice tree of 65,000 cells              BUFx16f-class buffers about every   622.8 ps, skew 60.5 ps,
      needs about 280 ps. The stock                 160 um, with the slice tree at 280  23.8 ps in each slice.
      trunk then misses 650 ps.                     ps. On the present floorplan the    The trunk reaches the
                                                    route is 913.3 um and the trunk is  slice pins in about 340
                                                    estimated at 363 ps (Logger         ps at SS (open)
                                                    specification, section 5.2).
R11   A BIST start written while          serious   A start is accepted only while the  Testbench runs bist
      transactions are open takes the               logger is disabled and idle. Ready  (refused starts, traffic
      macros from live traffic, and the             and valid outputs stay low during   after the run) and
      drain then persists test patterns.            the run, and the state after it is  bist_fault
                                                    as after a reset (section 9).
R12   The slices' reset passed through    serious   ``rst_n`` reaches every register    Testbench run resets (R12
      more registers than the top's, and            through four stages, the last one   test)
      an End accepted in the top's first            replicated at both levels, and the
      cycle out of reset was lost in a              whole block leaves reset in one
      slice still in reset.                         cycle (Logger specification,
                                                    section 6).
R13   Two first stores to different       minor     The way taken by the store ahead    Testbench run review (R13
      lines of one set, back to back,               is removed from the free ways of    test)
      both see way 0 free, and the first            the store behind.
      mapping is lost.
R14   Log port 4 writes records, not      minor     A commit record is retired at its   Testbench run workload
      groups, so the group rule never               transaction's truncation, and       (more than 256 commit
      moves region 4's head and the                 region 4's head advances past       records)
      region fills.                                 retired records in order. C1
                                                    extends this rule.
R15   The strip was given as 67 um high,  minor     Figures set again from the first    Floorplan check script,
      while a 3:1 outline with a 193 um             synthesis, with a strip of 84.2 um  passes
      slice leaves about 74 um.                     (Logger specification, section 8).
R16   From the cell estimates a top       minor     The 5% rule applies at each level.  Chain length script, top
      chain is about 0.92 of a slice                The cross-level ratio is reported,  chain 0.90 of a slice
      chain, 8% short if all 72 chains              and no logic is added to even it    chain
      had to lie within 5%.                         out.
C1    Transaction A heads region 0 with   serious   Headers and records carry a 16-bit  Testbench run review (C1
      entries not yet acknowledged. A               sequence number. Commit and head    tests: region 4 filled by
      later T persists, commits and is              records carry the five region       reused IDs, and the commit
      truncated, and region 4's head                heads, and the newest persistent    record of a transaction
      passes T's record. After a power              record gives recovery its heads. A  without entries), message
      failure recovery finds T's entries            commit record stays until its       model
      without a record and rolls T back.            transaction is truncated and the
      With a 6-bit ID alone, an old                 heads in a persistent record have
      record can also match a later use             passed the lines that each slice
      of the ID.                                    had written up to the record. A
                                                    head record is written when only
                                                    the heads hold region 4 (sections
                                                    7.2 and 7.3, Logger specification,
                                                    section 2.6).
C2    Old transaction 5 waits for         serious   The offered Begin or End is         Testbench run review (held
      writeback done and the channel is             registered and checked first, and   Begin test)
      empty, so ``tx_ready`` is high.               ``tx_ready`` rises for one cycle
      Begin 5 completes before the                  only when it can be taken
      tracker sees it, and new stores of            (sections 2.5 and 4.5).
      ID 5 are cleared with the old
      transaction's entries at its
      truncation.
C3    Transaction 1 writes line L and     serious   A store to a line held by another   Testbench run review (held
      ends, then open transaction 2                 transaction waits until that        Begin test)
      writes L. Release of 1 lets the               transaction is truncated. The
      cache write back L with 2's bytes,            cache slice must not offer it
      while 2's undo entry is not yet               before reporting writeback done
      persistent.                                   for the owner (sections 4.1 and
                                                    5).
C4    Open transaction 7 holds all four   serious   The capacity contract requires      Testbench run capacity (C4
      ways of a set. A store of                     that all transactions not yet       test), message model
      transaction 5 to a fifth line of              ended together hold at most four
      the set waits, and End 5 is                   lines of a set and 128 lines of a
      accepted. A reused Begin 5 then               slice (section 5). A waiting store
      holds End 7 back on the                       then waits only for ended
      transaction channel, or a store of            transactions.
      7 waits behind 5's store, and the
      block hangs.
C5    The slice holds ``st_ready`` low    serious   The capacity contract requires the  Testbench run review (R2
      while the cache offers transaction            agent to send End only after every  and C5 test)
      5's last store, and the agent                 store transfer of the transaction
      sends End 5. The slice's count is             has been accepted (section 5).
      zero, the End is applied, and the
      store is lost from the log.
M1    Commit records fill region 4 while  serious   An End is accepted only when        Testbench run review (full
      each waits for a persistent record            region 4 has a line for its commit  and small region 4 tests),
      whose heads have passed its                   record besides one line kept for a  message model
      entries. No line is left for a                head record (section 4.5, Logger
      head record that would retire                 specification, section 2.6).
      them, and the records wait for
      each other.
M2    A store looks its set up in the     serious   The written way is forwarded into   Testbench run review (R13
      cycle in which the access stage               the compare stage, where it         and same-line tests),
      writes a way of that set. The way             replaces the file's read data for   coalescer model
      file returns the old word, and the            that way (Logger specification,
      store misses the way just written.            section 2.1).
====  ==================================  ========  ==================================  ==========================

2.1 Store-channel landing stage
-------------------------------

After the first full pass, the top's sign-off run (run 14) failed setup by
46.3 ps on the store channel into the slices. The slice was given a landing
register at its north pins and new port budgets (Logger specification,
sections 2.1 and 10.4), and the change was reviewed in the same way. Its
findings are listed in this table.

====  ==================================  ========  ==================================  ==========================
No.   Failing case                        Severity  Fix                                 Cover
====  ==================================  ========  ==================================  ==========================
F1    At SS the store channel has 740 -   serious   The slice takes the channel into a  Flat timing and top
      330 - 22 = 388 ps for top and                 landing register at its pins, and   routed, run 16: the top's
      slice together. The top's port                the store queue loads from it. The  own check passes; flat
      buffers, wire and hold cells took             late budget is 410 ps.              timing still misses by
      100 to 167 ps, and the slice's                                                    8.9 ps (open)
      350 ps budget left it 20 ps, so
      729 endpoints failed by up to
      46.3 ps (run 14).
R17   The top's share was estimated       serious   Budgets are set from the uses that  Flat timing runs 15 and
      without its hold cells, so a                  flat timing measures on the routed  16, in all four
      budget of 100 to 120 ps for the               top, with 20% margin where the      placements
      top fails again by up to 80 ps.               window allows it (Logger
                                                    specification, section 10.4).
R18   The top's only rows over the        serious   The slice pads the store channel    Flat timing run 16 at FF:
      slices are a 2.16 um port-buffer              and writeback done between its      hold of both groups met
      channel, so the hold cells of 624             pins and its landing registers,     in all four placements;
      bits per slice crowd it or detour             with an early budget of -40 ps.     the top still adds one
      to the strip.                                                                     cell a bit (open)
R19   About 93% of the block's current    serious   The top grid is rebuilt over the    Sign-off ir check of the
      crosses the top grid, which                   slices: M7 and M9 pairs at 8.41 um  top, run 17
      measured 5.8% and 6.3%. No split              with straps on both sides of each
      of the 3% lets it pass.                       slice's centre, M8 over every
                                                    supply stripe of the slices, M9
                                                    pins over the whole area. The
                                                    split is 1.5% and 1.5%.
R20   A core reset falls between the      minor     The store senders and the           Testbench run resets
      prior value and the new bytes of              coherence agent are reset with
      an opening store, and the new                 ``rst_n`` (Logger interface
      bytes then arrive alone.                      specification, section 8). A
                                                    store without its prior value is
                                                    dropped and sets
                                                    ``ERROR.STORE_NO_PRIOR`` (section
                                                    4.7).
====  ==================================  ========  ==================================  ==========================

2.2 Ends without a store in a slice
-----------------------------------

Random traffic of two and three rounds showed releases later than the 10-cycle
limit. A slice applied every End in order, so an End of a transaction with no
store in that slice waited behind Ends that waited for log space. Such an End
now takes no place in the slice's End queue and is reported done two cycles
after it arrives (Logger interface specification, section 3.4). The change
and its cases are listed in this table.

====  ==================================  ========  ==================================  ==========================
No.   Failing case                        Severity  Fix                                 Cover
====  ==================================  ========  ==================================  ==========================
F2    Random traffic, seed 7, two         serious   A slice notes each ID that it has   Testbench run random,
      rounds: ID 40 has no entries in               accepted a store for since its      seed 7, three rounds; 60
      slice 3, whose End queue holds its            Begin, and queues only the Ends of  seeds of three rounds
      End behind Ends that wait for log             those IDs.                          pass (7 failed before)
      space. It is released 25 cycles
      after its last acknowledge.
R21   An End left in a slice's queue      serious   An End without a store is never     Testbench runs random
      after its ID is truncated is                  queued, and an End with one is      and capacity
      applied to the next transaction               applied before the ID can be
      with that ID.                                 released, so no End outlives its
                                                    ID.
R22   A store lands in the cycle that     minor     The End counts a store that lands   Outside the contract
      its transaction's End reaches the             in the same cycle. The contract     (section 5); no run
      slice, and the End is taken as                already puts the End after every
      one without a store.                          store transfer.
====  ==================================  ========  ==================================  ==========================

3 Protocol models
=================

The message model and the coalescer model are run with ``make model``, on four
threads. Their results are listed in this table.

==================  ==========  ========  ======
Model               States      Time      Result
==================  ==========  ========  ======
Message model       1,365,809   79 s      pass
Coalescer model     247,588     10 s      pass
==================  ==========  ========  ======

``make model-faults`` runs six variants of the models, each with one rule or
fix removed, and each variant must fail. They are listed in this table with the
failure seen.

=====================  ==========================================================
Variant                Failure
=====================  ==========================================================
``early_release``      Release before an entry is persistent
``no_contract``        Liveness (every transaction can complete) violated
``no_commit_reserve``  Deadlock (M1)
``no_forward``         Store to a line that its transaction does not hold
``no_write_bypass``    Read of an undefined value in the compare stage (M2)
``no_end_flush``       Read of an undefined value in the entries
=====================  ==========================================================

4 Checked without fault
=======================

The review also recomputed these items and found them to fit: macro fit and pin
access in the slice, pin counts on every edge, the coalescer lookup (about 615
ps of 740 ps at the slow corner in RVT cells, estimate), the byte merge and the
CRC-32C with its own register stage, the release wires, the other port budgets
with boundary registers, macro power, the BIST length of 1,280 cycles for the
longest macro and the IR split. The cell estimates fitted the capacity of
sign-off. After synthesis the slice has 98,893 cells, 52% above its estimate
and still within that capacity (Logger specification, section 11).
