.. ----------------------------------------------------------------------------
.. 027-slice-outline.rst: the slice's outline at its die area goal, and the
.. top built on it
.. ----------------------------------------------------------------------------

================================================
Run 27: the slice's outline at its area goal
================================================

Run 25's trial E met the slice's die area goal but its top failed the store
channel's hold into slice 2 (-8.7 ps) and the block's log outputs in flat
timing. Two more outlines were built at eight threads, each in a build folder
of its own, and the top was built on the one kept.

Trial F moves the die edge 0.54 um towards the core on every side, keeping
the core (die 226.53 um square, 51,316 um2). Its route stage left 839 router
faults at the pins on the die edge, and the extraction found shorts there;
it was stopped.

Trial G (commit c4ed255) keeps the core's width and the 1.08 um margin, and
cuts the core's height in steps of four rows (1.08 um) until the die meets
the goal: core 225.45 x 224.37 um, die 227.61 x 226.53 um = 51,561 um2. At
the density of 0.66 one global-route edge was a track over its capacity; at
0.64 the slice routes with no overflow.

============================== ==========================================
Slice stage (trial G, 0.64)    Figure
============================== ==========================================
Placement                      +7.2 ps setup
Clock tree                     +2.5 ps setup
Route                          +2.4 ps setup, no overflow
Finish (extracted)             +2.4 ps setup
Repair stage                   -0.05 ps setup, +11.7 ps hold, no router
                               violation
Sign-off slack check           setup +1.9 ps, hold +8.3 ps, electrical
(--only slack,electrical)      pass
============================== ==========================================

The top built on trial G's slice (die 943.06 x 316.17 um, with the repair
stage of commit eb27d23) read setup +17.2 ps in sign-off's slack check and
hold -1.9 ps at FF on 148 store-channel endpoints into slice 2
(``st2_data[300]``; slice 0 -1.4 ps, slice 3 -1.3 ps, slice 1 +0.04 ps).
Flat timing of that build read -26.7 ps of setup on ``lg0_data[274]``, where
the stage had rebuffered the output with a hold cell, and -10.9 ps of hold
on ``lg1_data`` at FF: the repair stage did not yet read the log outputs as
flat timing does (commit ccd5b54, run 26).

Trial G is taken into the design. The store channel's hold at the top is
taken up in run 28.
