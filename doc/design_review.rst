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
fix was made in the plan and the specifications before the RTL.

2 Findings
==========

The findings are listed in this table. Section numbers in it refer to the
Logger interface specification unless the Logger specification is named.

====  ==================================  ========  ==================================  ======================
No.   Failing case                        Severity  Fix                                 Cover
====  ==================================  ========  ==================================  ======================
R1    A reused ID sends a first store to  serious   Way valid bits and owner IDs are    Testbench run review
      a line that its earlier use held.             held in registers, and truncation   (R1 test), message
      The way was left valid, so the                clears every way and entry of the   model
      store hits it, allocates no undo              ID in one cycle. The ID is free
      entry and merges into a freed                 only when all slices have
      entry.                                        truncated it.
R2    A store of X is accepted and waits  serious   Each slice counts accepted and      Testbench run review
      for a way. End X is applied in the            unmerged stores for each ID and     (R2 test), message
      meantime, and X is released                   applies an End only when the count  model
      without that store's undo entry.              is zero.
R3    A single store opens a line and     serious   Applying an End first writes the    Testbench run review
      End follows. The redo line is                 ID's lines from the merge line      (R3 test)
      still in the merge line buffer,               buffer into the data macros.
      and the drain reads the macro,
      which holds stale data, under a
      valid CRC.
R4    Four ready entries in one bank      serious   Word 0 of a header in bank b is     Testbench run workload
      need eight words from one                     held in file b and word 1 in file   (entries in one bank,
      single-port header file, and the              b XOR 1 (Logger specification,      ``drain_cycles_per_group``
      group takes eight cycles instead              section 3.2).                       at most 5.0)
      of five.
R5    One group holds the last entries    serious   Done events and releases carry a    Testbench run review
      of four transactions. With one ID             64-bit ID mask with a valid bit.    (R5 test), release
      a cycle on the release port the                                                   latency assertion in
      fourth release leaves at cycle 11,                                                every run
      and at cycle 23 over four slices.
R6    An open transaction's early undo    serious   Undo and redo entries become ready  Testbench run review
      group sits at a region's head.                together when the End is applied,   (R6 test), message
      Later groups fill the region, its             and region space for all of them    model
      redo entries cannot drain after               is reserved in End order. A region
      its End, and the head never moves.            holds at least two lines for each
                                                    entry of its slice.
R7    After a core reset the way files    serious   Valid bits are held in registers.   Testbench run resets
      look valid, and the memory                    The partners reset their log-port,  (R7 test)
      controller returns credits and                credit, acknowledge and writeback
      acknowledges for writes issued                state with ``rst_n`` (section 8),
      before the reset, which mark new              and inputs without a ready are
      entries persistent.                           ignored during reset.
R8    Mode shift held ``scan_en`` at 1,   serious   Mode shift holds ``test_mode`` at   Not yet run (sign-off
      so capture paths, including those             1 and leaves ``scan_en`` free, and  run of mode shift at
      through the test clock mux and the            shift and capture are both timed    both levels)
      macro bypass registers, were timed            at 10 ns.
      in no mode.
R9    ``tx_ready`` came from the tracker  serious   A register at the west end of the   Not yet run (sign-off
      at the centre of the strip, about             strip drives ``tx_ready`` (section  port budgets of
      400 um from its pin, which needs              2.5).                               ``tx_`` ports at both
      360 to 515 ps against 348 ps                                                      corners)
      available.
R10   The east slice's clock pin is 779   serious   Trunk on M6 and M7 with double      Not yet run (insertion
      um from the corner, not 735 um,               width and spacing and LVT or SLVT   and skew script on the
      and a slice tree of 65,000 cells              BUFx16f-class buffers about every   flat design with
      needs about 280 ps. The stock                 160 um, budgeted at 310 ps, with    extracted parasitics)
      trunk then misses 650 ps.                     the slice tree at 280 ps (Logger
                                                    specification, section 5.2).
R11   A BIST start written while          serious   A start is accepted only while the  Testbench run bist
      transactions are open takes the               logger is disabled and idle. Ready  (refused starts,
      macros from live traffic, and the             and valid outputs stay low during   traffic after the run)
      drain then persists test patterns.            the run, and the state after it is
                                                    as after a reset (section 9).
R12   The slices' reset passed through    serious   ``rst_n`` reaches every register    Testbench run resets
      more registers than the top's, and            through the same number of stages,  (R12 test)
      an End accepted in the top's first            and the whole block leaves reset
      cycle out of reset was lost in a              in one cycle.
      slice still in reset.
R13   Two first stores to different       minor     The way taken by the store ahead    Testbench run review
      lines of one set, back to back,               is removed from the free ways of    (R13 test)
      both see way 0 free, and the first            the store behind.
      mapping is lost.
R14   Log port 4 writes records, not      minor     A commit record is retired at its   Testbench run workload
      groups, so the group rule never               transaction's truncation, and       (longer than region 4)
      moves region 4's head and the                 region 4's head advances past
      region fills.                                 retired records in order. C1
                                                    extends this rule.
R15   The strip was given as 67 um high,  minor     Figures corrected (Logger           Not yet run (floorplan
      while a 3:1 outline with a 193 um             specification, section 8). They     check script)
      slice leaves about 74 um.                     are set again from the first
                                                    synthesis.
R16   From the cell estimates a top       minor     The 5% rule applies at each level.  Not yet run (chain
      chain is about 0.92 of a slice                The cross-level ratio is reported,  length script)
      chain, 8% short if all 72 chains              and no logic is added to even it
      had to lie within 5%.                         out.
C1    Transaction A heads region 0 with   serious   Headers and records carry a 16-bit  Testbench run review
      entries not yet acknowledged. A               sequence number. Commit and head    (C1 test), message
      later T persists, commits and is              records carry the five region       model
      truncated, and region 4's head                heads, and the newest persistent
      passes T's record. After a power              record gives recovery its heads. A
      failure recovery finds T's entries            commit record stays until its
      without a record and rolls T back.            transaction is truncated and a
      With a 6-bit ID alone, an old                 persistent record carries heads
      record can also match a later use             past all its entries. A head
      of the ID.                                    record is written when only that
                                                    holds region 4 (sections 7.2 and
                                                    7.3).
C2    Old transaction 5 waits for         serious   The offered Begin or End is         Testbench run review
      writeback done and the channel is             registered and checked first, and   (C2 test)
      empty, so ``tx_ready`` is high.               ``tx_ready`` rises for one cycle
      Begin 5 completes before the                  only when it can be taken
      tracker sees it, and new stores of            (sections 2.5 and 4.5).
      ID 5 are cleared with the old
      transaction's entries at its
      truncation.
C3    Transaction 1 writes line L and     serious   A store to a line held by another   Testbench run review
      ends, then open transaction 2                 transaction waits until that        (C3 test)
      writes L. Release of 1 lets the               transaction is truncated. The
      cache write back L with 2's bytes,            cache slice must not offer it
      while 2's undo entry is not yet               before reporting writeback done
      persistent.                                   for the owner (sections 4.1 and
                                                    5).
C4    Open transaction 7 holds all four   serious   The capacity contract requires      Testbench run capacity
      ways of a set. A store of                     that all transactions not yet       (C4 test), message
      transaction 5 to a fifth line of              ended together hold at most four    model
      the set waits, and End 5 is                   lines of a set and 128 lines of a
      accepted. A reused Begin 5 then               slice (section 5). A waiting store
      holds End 7 back on the                       then waits only for ended
      transaction channel, or a store of            transactions.
      7 waits behind 5's store, and the
      block hangs.
C5    The slice holds ``st_ready`` low    serious   The capacity contract requires the  Testbench run review
      while the cache offers transaction            agent to send End only after every  (C5 test)
      5's last store, and the agent                 store transfer of the transaction
      sends End 5. The slice's count is             has been accepted (section 5).
      zero, the End is applied, and the
      store is lost from the log.
====  ==================================  ========  ==================================  ======================

3 Checked without fault
=======================

The review also recomputed these items and found them to fit: macro fit and pin
access in the slice, pin counts on every edge, the coalescer lookup (about 615
ps of 740 ps at the slow corner in RVT cells, estimate), the byte merge and the
CRC-32C with its own register stage, the release wires, the other port budgets
with boundary registers, macro power, the BIST length of 1,280 cycles for the
longest macro, the IR split and both cell estimates against the capacity of
sign-off.
