.. ----------------------------------------------------------------------------
.. 004-slice-closes.rst: slice timing closed at placement in the RTL
.. ----------------------------------------------------------------------------

=========================================
Run 4: slice closes 740 ps at placement
=========================================

The slice of commit 3938ca2 placed at -106.9 ps with 12,069 failing
endpoints, 11,610 of them scan-enable pins that failed only because the
functional paths around them did. The RTL paths of run 2 were then taken
apart (commit ee8b0ef): the drain's requests carry the entry's owner from
each bank's ready entry in place of a 256-way owner lookup, acknowledges look
up their group record before the edge register, owners leave the drain
decoded, the CRC is computed in two half-line trees, the free-line count of
the region is built from a small counter, and the coalescer reads way owners
in the lookup stage.

The same commit fixed the store rate. Redo entries had piled into one bank,
so a store to a line outside the merge buffer found every victim in the bank
that it had to read, and replayed for 3 to 6 cycles. Redo entries now take
the banks in turn, and a one-line parking register takes a victim that shares
the bank being read. The testbench's workload run then measured 1.00 cycles
a store, against 1.52 before.

The results are listed in this table (slow corner, ideal clock, scan flops in,
``build/plog_slice/reports/place.rpt``).

===================== ============== ============== ==================
Figure                3938ca2        ee8b0ef        57b015c
===================== ============== ============== ==================
Worst setup slack     -106.9 ps      +9.4 ps        +3.5 ps
Total negative slack  -361.8 ns      0              0
Failing endpoints     12,069         0              0
Synthesized cells     94,147         98,893         98,893
Placed instances      109,508        114,442        115,900
===================== ============== ============== ==================

The last column adds a buffer at every port of the slice, which sign-off's
electrical check requires, and costs 5.9 ps. Synthesis alone still estimates
a miss of 84 ps on the drain's acknowledge record lookup, which placement's
repair closes, so the margin is thin. The parking register cost about 5,000
cells, and the slice is now 52% above the planned 65,000 cells.
