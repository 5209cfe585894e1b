.. ----------------------------------------------------------------------------
.. 022-test-muxes.rst: kit-cell test muxes, repair prices, the rebuilt block
.. ----------------------------------------------------------------------------

===================================================
Run 22: kit-cell test muxes and the rebuilt block
===================================================

Both levels were rebuilt at eight threads from the working copy that became
commit 2a02218 (``make plog_slice-eco plog_slice-views THREADS=8``, then
``make plog-eco THREADS=8``), and the project's own checks were run on the
repair-stage layouts (``make check-own check-clock check-clock-slice
flat-timing budget-table picture``). Three changes went in, each for a
failure that run 19 showed.

Test logic levels
=================

Run 19's routed netlists had 30 slice pins and 7 top pins with two or three
test-logic levels, where synthesis had merged the wrappers' BIST and bypass
muxes into the functional logic beside them (for example an OR2 and a NAND2
with BIST inputs ahead of a header file's ``wdata_in[46]``). Every macro
input and read-data select is now ``plog_test_mux``, one AO22 kit cell a bit
with the select's inverter on the test side (commit e72ba4f). The bench
passes all 12 runs in both simulators.

================== ============ ============
Pins over 1 level  Run 19       Run 22
================== ============ ============
Slice (5,840 pins) 30           0
Top (416 pins)     7            0
================== ============ ============

The slice synthesizes to 101,550 cells (98,134 before). At the placement
density of 0.70 the route stage's repair left one gcell edge a track over
on global routes, in the logic west of the data files, and the stage
stopped. A second trial that kept the route stage's setup margin at 0 left
the same edge over, so the margin was not the cause. At a density of 0.66
the slice routes with no overflow and no router violation (commit 2338baa).
The route stage also routes the whole block again, with up to 100 rounds,
if the incremental route after the repair leaves overflow.

Repair prices
=============

The top's placement read -77.8 ps in run 19, on a 240 um wire from the
transaction channel's ``cmd_id`` register to the tracker's ID generation
counters, which the repair left with no buffer. Its log said that further
steps cost more area than they gained, while the strip's cells fill about a
tenth of its free area. With area priced at 20% a percent of period and the
reachable ends closed (``set_opt_config -area_per_period 20
-close_reachable 1``, commit aca9c99) the stages read as follows. The slice's
tree stage also closes reachable ends now.

====================== ======== ======== ======== ======== ========
Stage setup (ps)       place    cts      route    finish   eco
====================== ======== ======== ======== ======== ========
Slice, run 19          +12.3    -35.7    -1.4     -1.4     +0.7
Slice, run 22          -0.1     -3.1     -0.5     -0.5     +0.9
Top, run 19            -77.8    -42.0    met      met      +7.3
Top, run 22            +18.9    +0.2     +1.8     +5.2     +5.2
====================== ======== ======== ======== ======== ========

Hold at the repair stage is +12.6 ps in the slice. At the top the repair
stage first found nothing to repair (+5.2 ps setup, +6.2 ps hold), and a
sign-off slack check of that layout (``--only slack,electrical``) failed
hold in shift mode at FF by 10.7 ps, on 28 scan inputs of the APB registers
(``trunc_done_mask_q[211]`` to ``u_apb.hold_wdata[23]``). The stage's shift
hold repair runs only inside a repair, and only the functional slack decided
on one. The stage now times shift hold as well (-4.9 ps there) and pads it
with a 12 ps margin, 5.8 ps above the others for the difference from
sign-off on these paths (commit 5aedc1d). It added 649 hold buffers and
reads +5.2 ps setup, +4.3 ps hold, with no router violation.
The top's route stage reads -11.1 ps of hold on global-route estimates at
slice 3's ``st_data`` pins, +6.2 ps once extracted. Each negative stage
figure stands in signoff/pending with its cause. A sign-off slack and
electrical check of the slice's repair stage (``--only slack,electrical``)
passed with setup +1.1 ps and hold +10.5 ps.

Own checks
==========

========================= ==================================================
Check                     Run 22
========================= ==================================================
Test logic levels         1 level on every macro pin at both levels
SLVT share                17.2% slice, 16.9% top (at most 32%)
Chains                    16 x 1,556-1,557 in the slice, 8 x 1,196-1,197 at
                          the top, 72 traced through the block
Scan shift, unknowns      pass at both levels on the routed netlists
Clock, slice alone        latest 258.3 ps, skew 21.3 ps
Clock, flat               insertion 610.0 ps, skew 33.9 ps over the block,
                          22.0 ps within each slice
Flat crossings            pass in every mode: worst +27.1 ps setup at SS,
                          +22.9 ps hold at FF
Flat, block ports         -2.4 ps setup (``ak2_tag`` at SS), -2.5 ps hold
                          (``lg4_data`` at FF); shift hold -4.9 ps at FF from
                          ``trunc_done_mask_q`` to ``u_apb.hold_wdata``; on
                          the top of commit 5aedc1d -2.4 ps setup, -3.7 ps
                          hold (``lg1_data``), shift hold +3.8 ps
Hold buffers              5,612 slice (6,352 in run 19), 937 top
Routed cells              120,151 slice, 51,382 top (52,025 at 5aedc1d)
========================= ==================================================

Hold buffers are summed over the stages' repair logs. The block-port misses
are the open class of run 19: flat timing counts the
strip's ports and registers from the mean arrival of all the block's
registers, which lies after the strip's own at FF. The budget table
(doc/port_budgets.rst) shows the ``trk_*`` inputs' use at 477.8 ps against
their 480 ps budget and the ``ak_*`` inputs' at 210.2 ps against 200 ps,
with +63.9 ps of flat setup at the worst placement.
