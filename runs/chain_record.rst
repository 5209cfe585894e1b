.. ----------------------------------------------------------------------------
.. chain_record.rst: scan chain record, written by make chain-record
.. ----------------------------------------------------------------------------

=================
Scan chain record
=================

This record is written by ``make chain-record`` (``scripts/chain_record.py``)
and is not edited by hand. Its lengths are traced in the routed DEFs of both
levels, built from commit c4e3506. The inputs are listed in this table.

============ ============================ =================
Input        File                         SHA-256, first 12
============ ============================ =================
Top layout   ``build/plog/eco.def``       2f30375bdcdf
Slice layout ``build/plog_slice/eco.def`` e194b32b80db
============ ============================ =================

1 Lengths
=========

Each chain is traced from its ``scan_in`` port through buffers and inverters to
the scan input of each flop in turn, and through the slice's own chain where it
enters a slice, until it reaches its ``scan_out`` port. A chain of a slice
instance runs through exactly one chain of the slice's layout and through no
flop of the top, as the Logger interface specification, section 2.1, numbers
them. The lengths are summarized in this table.

===== ====== ======== ======= ====================
Level Chains Shortest Longest Scan flops on chains
===== ====== ======== ======= ====================
Top   8      1,254    1,255   10,036 of 10,036
Slice 16     1,555    1,556   24,894 of 24,894
Block 72     1,254    1,556   109,612
===== ====== ======== ======= ====================

The longest top chain is 0.807 of the longest slice chain (1,255 / 1,556 flops),
and a shift of all 72 chains together takes 1,556 cycles.

2 Chains
========

The block's chains are listed in this table, with the chain of the slice's
layout that each slice chain runs through.

===== =============== ================ ======== =========== =====
Chain Input           Output           Level    Slice chain Flops
===== =============== ================ ======== =========== =====
0     ``scan_in[0]``  ``scan_out[0]``  top      --          1,254
1     ``scan_in[1]``  ``scan_out[1]``  top      --          1,255
2     ``scan_in[2]``  ``scan_out[2]``  top      --          1,254
3     ``scan_in[3]``  ``scan_out[3]``  top      --          1,255
4     ``scan_in[4]``  ``scan_out[4]``  top      --          1,254
5     ``scan_in[5]``  ``scan_out[5]``  top      --          1,255
6     ``scan_in[6]``  ``scan_out[6]``  top      --          1,254
7     ``scan_in[7]``  ``scan_out[7]``  top      --          1,255
8     ``scan_in[8]``  ``scan_out[8]``  u_slice0 0           1,555
9     ``scan_in[9]``  ``scan_out[9]``  u_slice0 1           1,556
10    ``scan_in[10]`` ``scan_out[10]`` u_slice0 2           1,556
11    ``scan_in[11]`` ``scan_out[11]`` u_slice0 3           1,556
12    ``scan_in[12]`` ``scan_out[12]`` u_slice0 4           1,556
13    ``scan_in[13]`` ``scan_out[13]`` u_slice0 5           1,556
14    ``scan_in[14]`` ``scan_out[14]`` u_slice0 6           1,556
15    ``scan_in[15]`` ``scan_out[15]`` u_slice0 7           1,556
16    ``scan_in[16]`` ``scan_out[16]`` u_slice0 8           1,555
17    ``scan_in[17]`` ``scan_out[17]`` u_slice0 9           1,556
18    ``scan_in[18]`` ``scan_out[18]`` u_slice0 10          1,556
19    ``scan_in[19]`` ``scan_out[19]`` u_slice0 11          1,556
20    ``scan_in[20]`` ``scan_out[20]`` u_slice0 12          1,556
21    ``scan_in[21]`` ``scan_out[21]`` u_slice0 13          1,556
22    ``scan_in[22]`` ``scan_out[22]`` u_slice0 14          1,556
23    ``scan_in[23]`` ``scan_out[23]`` u_slice0 15          1,556
24    ``scan_in[24]`` ``scan_out[24]`` u_slice1 0           1,555
25    ``scan_in[25]`` ``scan_out[25]`` u_slice1 1           1,556
26    ``scan_in[26]`` ``scan_out[26]`` u_slice1 2           1,556
27    ``scan_in[27]`` ``scan_out[27]`` u_slice1 3           1,556
28    ``scan_in[28]`` ``scan_out[28]`` u_slice1 4           1,556
29    ``scan_in[29]`` ``scan_out[29]`` u_slice1 5           1,556
30    ``scan_in[30]`` ``scan_out[30]`` u_slice1 6           1,556
31    ``scan_in[31]`` ``scan_out[31]`` u_slice1 7           1,556
32    ``scan_in[32]`` ``scan_out[32]`` u_slice1 8           1,555
33    ``scan_in[33]`` ``scan_out[33]`` u_slice1 9           1,556
34    ``scan_in[34]`` ``scan_out[34]`` u_slice1 10          1,556
35    ``scan_in[35]`` ``scan_out[35]`` u_slice1 11          1,556
36    ``scan_in[36]`` ``scan_out[36]`` u_slice1 12          1,556
37    ``scan_in[37]`` ``scan_out[37]`` u_slice1 13          1,556
38    ``scan_in[38]`` ``scan_out[38]`` u_slice1 14          1,556
39    ``scan_in[39]`` ``scan_out[39]`` u_slice1 15          1,556
40    ``scan_in[40]`` ``scan_out[40]`` u_slice2 0           1,555
41    ``scan_in[41]`` ``scan_out[41]`` u_slice2 1           1,556
42    ``scan_in[42]`` ``scan_out[42]`` u_slice2 2           1,556
43    ``scan_in[43]`` ``scan_out[43]`` u_slice2 3           1,556
44    ``scan_in[44]`` ``scan_out[44]`` u_slice2 4           1,556
45    ``scan_in[45]`` ``scan_out[45]`` u_slice2 5           1,556
46    ``scan_in[46]`` ``scan_out[46]`` u_slice2 6           1,556
47    ``scan_in[47]`` ``scan_out[47]`` u_slice2 7           1,556
48    ``scan_in[48]`` ``scan_out[48]`` u_slice2 8           1,555
49    ``scan_in[49]`` ``scan_out[49]`` u_slice2 9           1,556
50    ``scan_in[50]`` ``scan_out[50]`` u_slice2 10          1,556
51    ``scan_in[51]`` ``scan_out[51]`` u_slice2 11          1,556
52    ``scan_in[52]`` ``scan_out[52]`` u_slice2 12          1,556
53    ``scan_in[53]`` ``scan_out[53]`` u_slice2 13          1,556
54    ``scan_in[54]`` ``scan_out[54]`` u_slice2 14          1,556
55    ``scan_in[55]`` ``scan_out[55]`` u_slice2 15          1,556
56    ``scan_in[56]`` ``scan_out[56]`` u_slice3 0           1,555
57    ``scan_in[57]`` ``scan_out[57]`` u_slice3 1           1,556
58    ``scan_in[58]`` ``scan_out[58]`` u_slice3 2           1,556
59    ``scan_in[59]`` ``scan_out[59]`` u_slice3 3           1,556
60    ``scan_in[60]`` ``scan_out[60]`` u_slice3 4           1,556
61    ``scan_in[61]`` ``scan_out[61]`` u_slice3 5           1,556
62    ``scan_in[62]`` ``scan_out[62]`` u_slice3 6           1,556
63    ``scan_in[63]`` ``scan_out[63]`` u_slice3 7           1,556
64    ``scan_in[64]`` ``scan_out[64]`` u_slice3 8           1,555
65    ``scan_in[65]`` ``scan_out[65]`` u_slice3 9           1,556
66    ``scan_in[66]`` ``scan_out[66]`` u_slice3 10          1,556
67    ``scan_in[67]`` ``scan_out[67]`` u_slice3 11          1,556
68    ``scan_in[68]`` ``scan_out[68]`` u_slice3 12          1,556
69    ``scan_in[69]`` ``scan_out[69]`` u_slice3 13          1,556
70    ``scan_in[70]`` ``scan_out[70]`` u_slice3 14          1,556
71    ``scan_in[71]`` ``scan_out[71]`` u_slice3 15          1,556
===== =============== ================ ======== =========== =====

3 Not checked
=============

The lengths are traced in the layouts' connectivity only. The shift through
every chain is simulated by the scan shift check of the project's own checks,
not by this record.
