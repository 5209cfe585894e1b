.. ----------------------------------------------------------------------------
.. 030-store-budgets.rst: the slice's store channel budgets at -45 ps and
.. 400 ps, both levels rebuilt
.. ----------------------------------------------------------------------------

=========================================================
Run 30: the store channel's budgets, both levels rebuilt
=========================================================

Run 28 left the store channel's hold at the top 0.2 ps short on two inputs
into slice 0 with their port buffers already at ``BUFx2`` RVT. The slice's
early budget for the store inputs went from -40 ps to -45 ps and its late
budget from 410 ps to 400 ps (commit 3cf15e9; Logger specification, section
11). Both levels were built again at eight threads in an empty build folder.

=============================== ==========================================
Figure                          Run 30 (commit 3cf15e9)
=============================== ==========================================
Slice stages, setup             placement +5.9 ps, tree -18.4 ps (on
                                placement estimates, ``trk_wb_id``
                                outputs), route -0.1 ps, finish -0.1 ps
                                (``cfg_base`` inputs), repair stage +0.4 ps
Slice repair stage, hold        +10.3 ps, no router violation
Slice sign-off slack check      setup +2.3 ps, hold +6.9 ps; electrical
                                pass
Top stages                      placement +18.8 ps; tree +0.4 ps setup,
                                +0.1 ps hold; route +0.6 ps setup, -11.9 ps
                                hold (global-route estimates); finish
                                -0.8 ps setup, -0.5 ps hold (``ak3_tag``)
Top repair stage                +0.4 ps setup (``ak2_tag[1]``), +10.0 ps
                                hold; 21 port buffer steps (2,697 in run
                                28); no router violation
Top sign-off slack check        setup -1.2 ps in func and mbist at SS
                                (``lg0_credit`` to ``credit_q[0]``, then
                                ``ak1_tag``), hold +0.1 ps at FF
                                (``wb3_id[3]`` into ``u_slice3``; store
                                inputs +1.0 ps)
Flat timing                     every slice crossing passes; store inputs
                                +37.4 ps setup, +32.9 ps hold at worst;
                                block ports -7.4 ps setup at SS (the credit
                                and acknowledge inputs, as in run 28)
Flat clock                      insertion 637.3 ps, skew 39.5 ps over the
                                block, 27.8 ps within a slice
SLVT share                      18.9% slice, 24.6% top
Chains                          16 x 1,556 to 1,557, 8 x 1,196 to 1,197,
                                72 traced through the slices
Test logic levels               slice: 3 macro pins at two levels; top: 1
                                level everywhere
=============================== ==========================================

The store channel's hold at the top is met: its worst input is now
+1.0 ps, and the top's repair stage needed only 21 port buffer steps. The
top's setup miss moved to the credit and acknowledge inputs, whose window
between SS setup and FF hold is the narrowest in the block; the repair
stage read them 1.6 ps above sign-off.

The slice's test logic level check failed on three write data pins
(``u_log_buffer.g_bank[0].u_data_lo``, ``g_bank[2].u_data_hi`` and
``g_bank[3].u_data_hi``, ``wd_in[92]`` and ``wd_in[80]``): the route stage's
repair rebuilt those BIST mux bits into two cells each (``remap`` cells,
an OR behind an AND), which it had not done on run 27's placement.

``make ci`` in a fresh clone of commit 8686326 with an empty HOME built the
same layouts (the repair stages' figures agree to the digit) and ended
``ci: 37 passed, 1 failed``. The failed step is the equivalence proof of the
top's routed netlist against the RTL: NOT-EQUIVALENT, 8,337 points differ,
the first at ``lg4_data[24]`` (suspects ``scan_gate_out_3``,
``scan_port_buffer_3``, ``u_bist.slice_start``). The same proof run by
hand on the top's other netlists of that build: synthesized netlist
EQUIVALENT; placed, tree, route and finish netlists NOT-EQUIVALENT; the
floorplan netlist refused for an undriven net. The slice's proof passed. Run 28's placed top, proved
against the same reference, is EQUIVALENT.
