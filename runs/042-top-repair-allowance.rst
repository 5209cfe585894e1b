.. ----------------------------------------------------------------------------
.. 042-top-repair-allowance.rst: top repair stage with a port setup allowance
.. ----------------------------------------------------------------------------

=============================================================
Run 42: the top's repair stage with a port setup allowance
=============================================================

Sign-off's slack check of run 37's top failed by 0.7 ps at SS in func and
mbist, on the acknowledge input ``ak3_tag[1]`` into ``ak_tag_q[25]`` (run
38). The repair stage had read +5.1 ps on the same path. Both count the
400 ps input delay from a register's clock pin, and the two reports differ
in that reference::

   repair stage  u_txn_tracker.id_truncating[9]/CLK  676.7 ps, capture 590.4 ps
   sign-off      u_commit.id_seq[665]/CLK            690.2 ps, capture 599.2 ps

Against the capturing register, sign-off's mean arrival stands 4.7 ps
later than the register that the repair stage takes for the mean, and its
own extraction adds about 1 ps to the data path. Flat timing of the whole
block read the transaction input ``tx_id`` 2.3 ps short for the same
reason (run 37).

The repair stage now times the late delays of the credit, acknowledge and
transaction inputs 6 ps beyond their budgets (commit 2fe15fc). Only the
top's repair stage ran again, from run 37's finish stage, at eight threads,
in 11 minutes. The slice is that of run 37.

The figures before and after are listed in this table.

=================================== ======================= =======================
Figure                              Run 37 / 38             Run 42
=================================== ======================= =======================
Repair stage, setup and hold        +4.2 ps, +11.2 ps       +11.0 ps, +11.2 ps
Router violations                   0                       0
Sign-off slack check, setup         -0.7 ps, FAIL           +7.8 ps
Sign-off slack check, hold          +6.4 ps                 +6.4 ps
Flat timing, block ports (SS)       -2.3 ps (``tx_id``)     +3.8 ps
Flat timing, slice crossings        pass                    pass
Flat clock insertion, skews         646.2, 35.9, 27.5 ps    646.3, 35.9, 27.5 ps
=================================== ======================= =======================

The slack check passes all 66 items (3,924 s). Its worst setup end is now
``ak3_tag[7]`` into ``ak_tag_q[31]`` at +7.8 ps, and its worst hold end
``wb2_id[1]`` into slice 2 at +6.4 ps. It failed only on the pending row
that listed the old miss, which was then removed. Flat timing reads
``tx_id[3]`` at +4.5 ps.

The other checks of sign-off that were run on this top, each with
``--only`` and a folder of its own, are listed in this table.

======================================== ============================================== ========
Checks                                   Result                                         Time
======================================== ============================================== ========
lock, design, size, structure, equiv,    PASS, all seven                                1,881 s
rtl, gatesim
placement, crossings, grid, parasitics,  PASS but electrical, which failed 16 of 19      5,548 s
corners, electrical                      items
drc, lvs                                 ended by the machine's memory limit, no        --
                                         result
======================================== ============================================== ========

The electrical check failed at SS in func, mbist and shift on one net::

   fail slew/func/SS: 48 pins over; worst u_txn_table.g_file[1].u_file.
        u_bypass_mux.g_bit[46].u_mux/B2 0.3289 ns (at most 0.32)

The net is a select of the transaction table's bypass muxes, driven by an
INVx1 with 47 loads (36 fF at SS). It has the same driver on run 37's top,
where the electrical check was not run. Under the case analysis on
``test_mode`` the select is constant, so no repair of the flow saw its
load, and the layout's own report listed no violator. Run 43 repairs it.
