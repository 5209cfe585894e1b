.. ----------------------------------------------------------------------------
.. integration.rst: integration notes for the chip
.. ----------------------------------------------------------------------------

=====================================
Matola-PLOG logger: integration notes
=====================================

1 Placement and abutment
========================

``plog`` is placed as one hard block between the four memory-side cache slices
to its north and the routes to the memory controller on its south side. Its
outline is 941.76 um by 315.90 um, with slices of 227.34 um by 226.26 um
(Logger specification, section 8). The four
slice partitions are placed in orientation R0 in a row along the north edge,
and slice K lies directly under the pins of cache slice K. The cache slices
must therefore be placed so that each one's store, release and writeback-done
pins lie above its slice of the logger, and the wires between them run
straight down.

The block's edges carry the ports listed in this table.

================  ============================================  ====================
Edge              Ports                                         Partner
================  ============================================  ====================
North             ``stK_*``, ``rlK_*`` and ``wbK_*`` above      Cache slice K
                  slice K
South             ``lgK_*`` and ``akK_*`` under slice K,        Memory controller
                  ``lg4_*`` and ``ak4_*`` at the centre
West              ``tx_*``, ``apb_*``, ``apb_clk``, ``rst_n``,  Coherence agent,
                  ``apb_rst_n``, ``scan_*``, ``test_mode``      APB, tester
Southwest corner  ``clk``                                       Expander clock spine
================  ============================================  ====================

The log ports and their acknowledges leave on the south edge, because the
memory controller lies across the die, and their budget allows for that route.
The block's signals use M2 to M7. Its grid has M7 straps in pairs at 8.41 um
over the whole block, M8 straps of 1.6 um over every supply stripe of the
slices and M9 straps of 1.6 um in pairs at 8.41 um, with power pins on every
M9 strap (Logger specification, section 9). The port budgets that the chip
must meet are listed in this table. They count from the block's mean clock
arrival, and the minimum delay is 0 ps at every port.

================================  ==============  =============
Ports                             Direction       Budget (SS)
================================  ==============  =============
``stK_*``                         in              330 ps
``stK_ready``                     out             330 ps
``rlK_*``                         out             300 ps
``wbK_*``                         in              300 ps
``lgK_*``                         out             400 ps
``lgK_credit``, ``akK_*``         in              400 ps
``tx_*``                          in              370 ps
``tx_ready``                      out             370 ps
``apb_*``                         in, out         4 ns at ``apb_clk``
``scan_*``, ``test_mode``         in, out         3 ns in shift mode
================================  ==============  =============

The budgets inside the block between the top and its slices are given in the
Logger specification, section 10.4, and their flat slacks in section 7.

2 Clocks and resets
===================

The chip provides the clocks and resets listed in this table.

==============  ==============================================================
Signal          Provided as
==============  ==============================================================
``clk``         1.35 GHz (740 ps) from the expander's clock spine at the
                southwest corner, 100 MHz during scan shift
``apb_clk``     100 MHz, asynchronous to ``clk``. It is not used while
                ``test_mode`` is 1
``rst_n``       Active low, asserted asynchronously. The block synchronizes
                its release
``apb_rst_n``   Active low, asserted asynchronously. The block synchronizes
                its release
==============  ==============================================================

The block's clock insertion from its pin is at most 650 ps, and its Liberty
views carry the latency that the chip's tree balances against. Each reset must
be held for at least its minimum length, alone or together with the other, as
given in the Logger interface specification, section 8.

The logger forgets all outstanding writes and releases at a core reset. Its
partners must therefore reset this state together with ``rst_n``:

- the memory controller's log-port, credit and acknowledge state for all
  five log ports,
- each cache slice's writeback-done state for the logger.

Otherwise a credit or acknowledge for a write issued before the reset would be
taken for a new one. An APB reset alone leaves the core running and its
registers intact.

3 Set-up
========

After a core reset, software sets the logger up in this order:

1. Write ``REGIONr_BASE``, ``REGIONr_BASEHI`` and ``REGIONr_SIZE`` for
   each region r from 0 to 4, with at least the sizes of the Logger interface
   specification, section 5. The five regions lie in persistent memory and
   must not overlap.
2. Set ``CTRL.ENABLE``. The store and transaction channels open, and the
   region registers become read-only.

To move or resize a region, software clears ``CTRL.ENABLE``, waits until
``STATUS.IDLE`` reads 1, writes the region registers and sets the enable again.
After a power failure the log is read as the Logger specification, section 12,
describes before the logger is enabled.

The cache slices and the coherence agent must keep to the capacity contract of
the Logger interface specification, section 5. Its line and set limits bind the
agent and the cache slices together, the rule on held lines binds each cache
slice, and the rule on End binds the agent. A partner that breaks the contract
can hang the block.

4 Memory BIST
=============

Memory BIST tests all 66 macros with March C- at the core clock, in mode mbist
with ``test_mode`` at 0. A run is made over APB in these steps:

1. Clear ``CTRL.ENABLE`` and wait until ``STATUS.IDLE`` reads 1.
2. Write 1 to ``BIST_CTRL.START``. A start while the logger is enabled or
   busy is refused and sets ``ERROR.BIST_REFUSED``.
3. Poll ``STATUS`` until ``BIST_DONE`` is 1. The run takes at most 20,000
   core cycles, and 1,285 on the routed netlists (BIST record).
4. Read ``STATUS.BIST_PASS``, ``BIST_FAIL0`` to ``BIST_FAIL2`` and
   ``BIST_CYCLES``. The fail bits are numbered by macro as in the Logger
   interface specification, section 6.
5. Set ``CTRL.ENABLE`` to resume traffic.

During the run all ready and valid outputs are low, and the partners see no
traffic. After it the logger's state is as after a core reset, while the
registers keep their values, and the region positions restart at 0. Every log
port keeps its credits, so the memory controller must not be reset around a
run. The BIST record lists every macro with its fail bit as read over APB in
a fault-free run and in the fault runs that set it, on the RTL and on the
routed netlists.

5 Scan
======

The block has 72 scan chains, 8 in the top and 16 in each slice, on ``scan_in``
and ``scan_out`` (Logger interface specification, section 2.1). The tester
shifts all 72 together at 100 MHz on ``clk``, and the shift length is that of
the longest chain. ``test_mode`` is static and held at 1 for the whole scan
test, and ``scan_en`` is 1 to shift and 0 to capture.

In ``test_mode`` the ``apb_clk`` domain is clocked from ``clk``, the reset
synchronizers are bypassed and each macro's read data comes from a bypass
register. Every chain then lies in the ``clk`` domain. A slice chain holds
1,556 or 1,557 flops and a top chain 1,196 or 1,197, so a shift takes 1,557
cycles, and a top chain is 0.77 of a slice chain. These lengths are traced
from the routed layouts by ``make check-chains``, and the scan chain record
lists every chain with its ports.

Each ``scan_out`` passes an AND gate with ``test_mode`` at its port, so
outside test mode every scan output is held at 0. The chains of the east
slices run about 900 um to the west edge, which no core cycle covers: in the
functional and BIST modes ``scan_in`` keeps only its hold check, since
``scan_en`` at 0 leaves every scan input pin unselected, and both kinds of
scan port are timed only in shift mode, against the 3 ns tester budget.

6 Hand-off views
================

``make handoff`` builds the views of both levels from their last stages (the
repair stage ``eco`` of each level) and writes them to
``build/plog/views/`` and ``build/plog_slice/views/``, one session for each
corner. The chip uses the views of ``plog``, and the slice views are those
that the top was built with. The files of a level are listed in this table,
with ``LEVEL`` standing for the level's name and ``CORNER`` for ``slow``,
``typical`` or ``fast``, and with the check that each was judged by.

============  ==============================  ==================================  ==================================
View          File                            Contents                            Checked by
============  ==============================  ==================================  ==================================
Layout        ``LEVEL.gds``                   GDS of the routed level, merged     Sign-off ``drc`` and ``lvs`` of
                                              with the standard cells and, at     each level; the top's GDS holds
                                              the top, the slices; the SRAM       the slices' own
                                              macros have no layout in the kit
                                              and stay empty
Abstract      ``LEVEL.lef``                   Outline, pins and blockages         The top's layout and sign-off
                                                                                  ``routing`` and ``drc`` read the
                                                                                  slice's
Timing        ``LEVEL_CORNER.lib``            Liberty at SS 0.63 V 100 C, TT, or  The top's sign-off ``slack`` reads
                                              FF 0.77 V 0 C                       the slice's; flat timing
                                                                                  (``make flat-timing``) times the
                                                                                  same paths from the netlists
Netlist       ``LEVEL.v``                     Routed netlist with the scan        Sign-off ``equiv`` and ``gatesim``,
                                              chains stitched                     the scan shift and BIST runs
                                                                                  (``make check-own``, ``make
                                                                                  bist-record``)
Parasitics    ``LEVEL_CORNER.spef``           Extracted parasitics of the routed  Flat timing and the flat clock
                                              level                               check (``make check-clock``)
Constraints   ``views_CORNER.sdc``            The layout constraints from which   Written without a driving cell
                                              the timing view was written         (Logger specification, section 10)
Mode SDC      ``constraints/LEVEL_MODE.sdc``  The constraints of ``func``,        Sign-off ``sdc``, ``constrained``
                                              ``mbist`` and ``shift``, with       and ``exceptions`` in every mode
                                              ``LEVEL_interfaces.sdc``
============  ==============================  ==================================  ==================================

The mode constraints source the sign-off command's constraint helper for the
mean clock arrival, so a chip flow that reads them needs that helper or its
own reference register. The BIST record (``runs/bist_record.rst``, ``make
bist-record``) and the scan chain record (``runs/chain_record.rst``, ``make
chain-record``) are generated from the same netlists and layouts.

7 Slice port budgets
====================

Each slice port group has a late and an early budget for the time spent
outside the slice (Logger specification, section 10.4). One set of budgets
serves all four placements. The table below gives, for every mode, each
group's budgets, the top's share as flat timing measures it and the worst
flat slack at each slice, and names the slice that binds. Every path that
crosses a slice boundary meets setup at SS and hold at FF in every mode, and
``make flat-timing`` fails if one does not. The block's own ports are timed
by the top's sign-off against the top's registers. In flat timing they count
from the mean arrival of all the block's registers, which at FF lay about
80 ps after the strip's in run 19, because the strip's clock is padded with cells to
match the slices' at SS. There the acknowledge inputs read down to -2.4 ps
of setup at SS and the log outputs -3.7 ps of hold at FF (run 22, layout of
commit 5aedc1d), which the README lists as open.

.. include:: port_budgets.rst

The README states whether each level has signed off. Where a level has not, its
views come from the best routed database, and the README lists what is still
open.
