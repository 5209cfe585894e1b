.. ----------------------------------------------------------------------------
.. 016-landing-stage.rst: both levels rebuilt with the landing stage
.. ----------------------------------------------------------------------------

=====================================
Run 16: landing stage and new top grid
=====================================

Both levels were built from an empty build folder with ``make`` at eight
threads: the slice with its landing register and port budgets, the top with
the rebuilt power grid, the offer decode behind its register and the new
repair stage on extracted wires. The slice layout is that of commit 5ee3e40,
the top's that of commit 6cd0404 on those slice views. Flat timing
(``make flat-timing``) read the same build.

Stage figures
=============

The stage reports of the two levels read as this table lists, with setup at
SS and hold at FF.

========== ======== ============ =========== ========== ==========
Level      Stage    Setup (ps)   TNS (ps)    Hold (ps)  Router
========== ======== ============ =========== ========== ==========
plog_slice eco      -0.6         -1.4        +1.9       0
plog       place    +23.2        0           --         --
plog       cts      +0.0         0           -4.2       --
plog       route    +0.0         0           -5.3       0
plog       finish   -11.0        -5,368      -0.8       --
plog       eco      +0.2         0           +0.4       0
========== ======== ============ =========== ========== ==========

Before the decode moved (the same top at commit 28e2dd2), the top's repair
stage read hold -34.8 ps and setup +44.7 ps on the same register,
``u_txn_channel.offer_onehot[52]``, which ``tx_id`` reached through one gate
on one side and four on the other. The decode now reads ``offer_id``, and
each ``tx_id`` pin reaches one register.

Slice timing at sign-off
========================

``signoff run signoff/plog_slice.toml --only slack`` judged each slice
layout of this run. The store inputs have a window of only a few ps between
setup at SS and hold at FF, and three attempts to widen it at the repair
stage left it short, as this table shows.

=================================== =========== ========== ===================
Attempt                             Setup (ps)  Hold (ps)  Result
=================================== =========== ========== ===================
Port allowance 10 ps                -2.1        +3.1       10 endpoints miss
Sizing pass after hold repair       --          --         taken back by the
                                                           repair, no change
Port allowance 8 ps                 -2.8        +1.9       24 endpoints miss
Landing clock gate two tree levels  --          --         global route
up (about 36 ps earlier)                                   overflow on one
                                                           edge, not routed
=================================== =========== ========== ===================

With an early budget of 0 ps in shift mode the tracker inputs also missed
hold by 10.2 ps there. The shift constraints now keep the functional early
budgets, and every shift item passes.

Flat timing
===========

Flat timing reads setup -8.9 ps in ``func`` and ``mbist`` at SS and hold
-9.0 ps at FF (-8.4 ps in ``shift``). The setup misses are the store inputs
into every slice (-8.9 ps), writeback done (-6.6 ps) and the block's
``ak4_valid`` input into the strip (-8.9 ps). The hold misses are the
block's ``lg4_data`` outputs (-9.0 ps). The store inputs keep one hold cell
in the top on each bit, because the top's own check reads the slice's
timing view, whose hold requirement follows the slice's padding, and adds
the derate of the top's clock paths again. The flat level has 34 ps of hold or
more in hand there. The block port paths count from the block's mean
arrival, which in the flat netlist takes in the slices' registers (a slice
register is the reference there), so they read otherwise than the top's own
check, which passes them.
