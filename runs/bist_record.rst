.. ----------------------------------------------------------------------------
.. bist_record.rst: BIST record, written by make bist-record
.. ----------------------------------------------------------------------------

==================
Memory BIST record
==================

This record is written by ``make bist-record`` (``scripts/bist_record.py``) and
is not edited by hand. Its routed netlists were built from commit c4e3506. The
inputs are listed in this table.

================== ========================== =================
Input              File                       SHA-256, first 12
================== ========================== =================
Top netlist        ``build/plog/eco.v``       09658e5b2ea7
Slice netlist      ``build/plog_slice/eco.v`` a20c1198763d
Design description ``designs/plog.json``      c18bc09651b1
================== ========================== =================

1 Runs
======

Each run resets the block, writes ``BIST_CTRL.START`` over APB, polls ``STATUS``
until ``BIST_DONE`` is set and then reads ``BIST_CYCLES`` and ``BIST_FAIL0`` to
``BIST_FAIL2`` (Logger integration notes, section 4). The RTL and the netlists
are run by the same testbench, ``tb/gate/bist_top_tb.sv``. The netlist runs read
the top's routed netlist with the slice's at each of the four slice instances,
the kit's cell models and the project's macro models, with no delays.

A fault run makes bit 0 of each listed macro stuck at 1 through the macro
models' ``+macro_fault`` plusarg. The fault lists are those of the block's
testbench and name every macro once. In a netlist the slice's instances are
flattened into escaped names, such as
``u_slice0.\u_log_buffer.g_bank[0].u_data_lo.u_macro``. The models drop the
escapes before they compare, so the RTL paths name the same macros in both.

The runs and the registers read after them are listed in this table. The fail
bits are given as ``BIST_FAIL2_BIST_FAIL1_BIST_FAIL0`` and the time as the
wall-clock seconds of the simulation.

====== ======== ================================================================== =========== ======== =================== =======
Run    Level    Faulty macros                                                      BIST_CYCLES STATUS   Fail bits           Seconds
====== ======== ================================================================== =========== ======== =================== =======
clean  RTL      none                                                               1,285       0000000d 0_00000000_00000000 3
clean  Netlists none                                                               1,285       0000000d 0_00000000_00000000 20
fault1 RTL      34: data bits 255:0, data bits 511:256, table file 0, table file 1 1,285       00000005 3_00ff00ff_00ff00ff 3
fault1 Netlists 34: data bits 255:0, data bits 511:256, table file 0, table file 1 1,285       00000005 3_00ff00ff_00ff00ff 15
fault2 RTL      16: header files                                                   1,285       00000005 0_0f000f00_0f000f00 2
fault2 Netlists 16: header files                                                   1,285       00000005 0_0f000f00_0f000f00 18
fault3 RTL      16: coalescer ways                                                 1,285       00000005 0_f000f000_f000f000 5
fault3 Netlists 16: coalescer ways                                                 1,285       00000005 0_f000f000_f000f000 18
====== ======== ================================================================== =========== ======== =================== =======

Every run reads ``STATUS.IDLE`` as 1 before the start and ``ERROR`` as 0 after
the run. ``BIST_CYCLES`` is 1,285 core cycles in every run, within the limit of
20,000.

2 Macros
========

Each macro's fail bit is listed in this table for the fault-free run and for the
fault run that names it. At each level the bit is set in that fault run and
clear in the fault-free run, and no bit of a macro outside a run's fault list is
set.

===== ============================================================= ================== ========= ============== ========= ========= ==============
Macro Instance                                                      Type               Clean RTL Clean netlists Fault run Fault RTL Fault netlists
===== ============================================================= ================== ========= ============== ========= ========= ==============
0     ``u_slice0.u_log_buffer.g_bank[0].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
1     ``u_slice0.u_log_buffer.g_bank[0].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
2     ``u_slice0.u_log_buffer.g_bank[1].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
3     ``u_slice0.u_log_buffer.g_bank[1].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
4     ``u_slice0.u_log_buffer.g_bank[2].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
5     ``u_slice0.u_log_buffer.g_bank[2].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
6     ``u_slice0.u_log_buffer.g_bank[3].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
7     ``u_slice0.u_log_buffer.g_bank[3].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
8     ``u_slice0.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
9     ``u_slice0.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
10    ``u_slice0.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
11    ``u_slice0.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
12    ``u_slice0.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
13    ``u_slice0.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
14    ``u_slice0.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
15    ``u_slice0.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
16    ``u_slice1.u_log_buffer.g_bank[0].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
17    ``u_slice1.u_log_buffer.g_bank[0].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
18    ``u_slice1.u_log_buffer.g_bank[1].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
19    ``u_slice1.u_log_buffer.g_bank[1].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
20    ``u_slice1.u_log_buffer.g_bank[2].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
21    ``u_slice1.u_log_buffer.g_bank[2].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
22    ``u_slice1.u_log_buffer.g_bank[3].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
23    ``u_slice1.u_log_buffer.g_bank[3].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
24    ``u_slice1.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
25    ``u_slice1.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
26    ``u_slice1.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
27    ``u_slice1.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
28    ``u_slice1.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
29    ``u_slice1.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
30    ``u_slice1.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
31    ``u_slice1.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
32    ``u_slice2.u_log_buffer.g_bank[0].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
33    ``u_slice2.u_log_buffer.g_bank[0].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
34    ``u_slice2.u_log_buffer.g_bank[1].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
35    ``u_slice2.u_log_buffer.g_bank[1].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
36    ``u_slice2.u_log_buffer.g_bank[2].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
37    ``u_slice2.u_log_buffer.g_bank[2].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
38    ``u_slice2.u_log_buffer.g_bank[3].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
39    ``u_slice2.u_log_buffer.g_bank[3].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
40    ``u_slice2.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
41    ``u_slice2.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
42    ``u_slice2.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
43    ``u_slice2.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
44    ``u_slice2.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
45    ``u_slice2.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
46    ``u_slice2.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
47    ``u_slice2.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
48    ``u_slice3.u_log_buffer.g_bank[0].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
49    ``u_slice3.u_log_buffer.g_bank[0].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
50    ``u_slice3.u_log_buffer.g_bank[1].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
51    ``u_slice3.u_log_buffer.g_bank[1].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
52    ``u_slice3.u_log_buffer.g_bank[2].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
53    ``u_slice3.u_log_buffer.g_bank[2].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
54    ``u_slice3.u_log_buffer.g_bank[3].u_data_lo.u_macro``         fakeram7_64x256    0         0              fault1    1         1
55    ``u_slice3.u_log_buffer.g_bank[3].u_data_hi.u_macro``         fakeram7_64x256    0         0              fault1    1         1
56    ``u_slice3.u_log_buffer.g_bank[0].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
57    ``u_slice3.u_log_buffer.g_bank[1].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
58    ``u_slice3.u_log_buffer.g_bank[2].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
59    ``u_slice3.u_log_buffer.g_bank[3].u_header.g_128x64.u_macro`` fakeregfile_128x64 0         0              fault2    1         1
60    ``u_slice3.u_coalescer.g_way[0].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
61    ``u_slice3.u_coalescer.g_way[1].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
62    ``u_slice3.u_coalescer.g_way[2].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
63    ``u_slice3.u_coalescer.g_way[3].u_way_file.g_64x64.u_macro``  fakeregfile_64x64  0         0              fault3    1         1
64    ``u_txn_table.g_file[0].u_file.g_64x64.u_macro``              fakeregfile_64x64  0         0              fault1    1         1
65    ``u_txn_table.g_file[1].u_file.g_64x64.u_macro``              fakeregfile_64x64  0         0              fault1    1         1
===== ============================================================= ================== ========= ============== ========= ========= ==============

3 Testbench runs
================

The block's testbench ran its BIST run and its fault runs on the RTL. Each of
these runs compares the fail bits with its faulty macros itself. They are listed
in this table.

====== ================ ========== ============ =======
Run    Plusargs         Result     mbist_cycles Seconds
====== ================ ========== ============ =======
clean  +test=bist       BENCH PASS 1,285        8
fault1 +test=bist_fault BENCH PASS 1,285        6
fault2 +test=bist_fault BENCH PASS 1,285        4
fault3 +test=bist_fault BENCH PASS 1,285        5
====== ================ ========== ============ =======

4 Not checked
=============

The runs have no delays, so they show the function of the netlists and not their
timing in mode mbist. The macro models stand in for the macros. Each fault holds
bit 0 of every written word at 1, which ascending and descending March elements
find alike, so the order of the elements is not seen.
