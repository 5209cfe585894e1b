.. ----------------------------------------------------------------------------
.. 007-top-closes.rst: top placement closes without strip groups
.. ----------------------------------------------------------------------------

=====================================
Run 7: top placement closes
=====================================

Run 5 left the top at -878.6 ps, and its worst path was taken for an RTL
path through the commit port's progress arithmetic. A fresh timing of the
same placed database showed 1,463 failing endpoints spread over the commit
port, the tracker, the configuration outputs and the log port registers. The
placed locations told the cause. The strip had two placement groups, one at
the west end (APB, registers, transaction channel) and one at the centre
(tracker, commit port, top BIST). Only registers keep their module's name
after synthesis, so the groups held the registers while the logic between
them was free. The tracker's and the BIST's registers sat on the west edge
of the centre group and the commit port's on its east edge, pulled towards
what they talk to, with the logic spread between them::

    unit          cells   x at 10%  median  x at 90%   (group 347 to 587 um)
    txn_tracker   1,498       349      355       584
    commit        3,614       351      574       584
    bist            119       348      355       585

Two trial runs from the same netlist separated the causes. Without any
group the top reached -65.4 ps, and the remaining misses were the
transaction channel's port paths, whose registers had moved to the centre,
445 um from their pins, against a 370 ps budget. With a 60 um group at the
west end holding the transaction channel alone it reached +21.9 ps. The
progress arithmetic needed no change.

The final run also adds port buffers. A channel of eight rows (2.16 um)
above the slices holds the buffers of the north ports, each straight above
its slice pin. All 2,788 north port buffers were placed in that channel. The
die grows by 2.16 um in height.

The results are listed in this table.

============================== ============== ==============
Figure                         c60a359        22fec7f
============================== ============== ==============
Worst setup slack              -878.6 ps      +32.0 ps
Total negative slack           -247.8 ns      0
Failing endpoints              1,463          0
Placed instances               62,019         60,063
SLVT share of cells            25.6%          7.8%
Port buffers                   none           every port
Die (um)                       934.4 x 312.9  934.4 x 315.1
Scan chains, flops             1,204-1,205    1,204-1,205
============================== ============== ==============

The worst slack of each port group at placement is listed in this table,
against the budgets of the specification.

========================= ========== ==============
Ports                     Budget     Worst slack
========================= ========== ==============
``tx_`` inputs            370 ps     +108.3 ps
``tx_ready``              370 ps     +141.2 ps
``st`` inputs             330 ps     +67.1 ps
``rl`` outputs            300 ps     +97.6 ps
``lg`` outputs            400 ps     +45.1 ps
``ak`` and credit inputs  400 ps     +130.4 ps
========================= ========== ==============

The figures come from ``make plog-place`` with four threads, and the port
slacks from the placed database with placement parasitics and the layout
constraints. Hold is not judged before the clock tree. The floorplan and scan
check passes (21 of 21).

A later build of commit 2011e91, on the slice's new floorplan, placed the
top at -354.2 ps. Legalization had left a 300 um net from the transaction
channel to the tracker on an INVx2 (314 ps on one stage). Commit bb34893
repairs once more on the legal placement, and the same build then reaches
+20.9 ps with TNS 0.
