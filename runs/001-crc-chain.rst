.. ----------------------------------------------------------------------------
.. 001-crc-chain.rst: CRC-32C synthesized as a serial chain
.. ----------------------------------------------------------------------------

==========================================
Run 1: CRC-32C synthesized as a chain
==========================================

Trial synthesis of the top level (slice as a black box, slow corner, 740 ps)
on the RTL of commit 0ae02a7. The commit-record CRC over 60 bytes missed the
clock by 8,040 ps and took 6,779 cells. The first trial of the slice showed
the same in the drain's CRC, about 7.6 ns.

The CRC module was written as the bit-serial definition in a function, and
synthesis kept the dependence of each step on the one before, which gives a
chain about 500 gates deep. The body was rewritten as one balanced parity
tree for each CRC bit, with the masks computed at elaboration (commit
a73fbcd). It matched the serial definition on the check string
("123456789" gives 0xE3069283) and on 100 random 64-byte lines in both
simulators.

The figures before and after are listed in this table.

============================== =========== ==========
Figure                         Serial body Parity tree
============================== =========== ==========
Worst slack of the 60-byte CRC -8,040 ps   met
Cells of the 60-byte CRC       6,779       3,614
============================== =========== ==========
