.. ----------------------------------------------------------------------------
.. runs.rst: table of the flow runs that decided something
.. ----------------------------------------------------------------------------

============
Run table
============

Each run that decided something is listed in this table, with a record of its
own beside this file. Setup is at the slow corner with 5% derate and the
specification's 22 ps uncertainty, on an ideal clock up to placement and on
the built tree after it. Hold, global-route overflow and router faults are
measured only from the clock tree and routing on.

=== ========== ========= ========== =========== ========== ====== ======== === =================
Run Level      Commit    Stage      WNS (ps)    TNS (ns)   Hold   Overflow DRC Area (um2)
=== ========== ========= ========== =========== ========== ====== ======== === =================
1   plog       0ae02a7   synthesis  -8,040      n/a        --     --       --  CRC 6,779 cells
2   plog_slice (3938ca2) placement  -78.1       -121       --     --       --  core 219.0 x 219.0
3   plog       d70c6e4   placement  -2,334.7    -1,882     --     --       --  die 917.1 x 308.6
4   plog_slice 3938ca2   placement  -106.9      -361.8     --     --       --  core 219.0 x 219.0
4   plog_slice ee8b0ef   placement  +9.4        0          --     --       --  core 219.0 x 219.0
4   plog_slice 57b015c   placement  +3.5        0          --     --       --  core 219.0 x 219.0
5   plog       57b015c   placement  -487.5      -195.1     --     --       --  die 917.1 x 308.6
5   plog       c60a359   placement  -878.6      -247.8     --     --       --  die 934.4 x 312.9
7   plog       22fec7f   placement  +32.0       0          --     --       --  die 934.4 x 315.1
8   plog_slice 154ba7f   routed     +16.0       0          +14.3  0        0   core 223.3 x 223.3
9   plog       2a774da   routed     -46.0       -26.3      -12.4  0        0   die 934.4 x 315.1
11  plog_slice 0ee4517   eco        +15.8       0          +15.3  0        0   core 223.3 x 223.3
13  plog       6c67dfd   placement  +22.0       0          --     --       --  die 934.4 x 315.1
13  plog       6c67dfd   routed     -54.8       -16.2      -5.1   --       0   die 934.4 x 315.1
15  plog       d99f22b   placement  -237.5      -0.93      --     --       --  die 934.4 x 315.1
15  plog       d99f22b   routed     -52.6       -17.0      +4.0   0        0   die 934.4 x 315.1
16  plog_slice 5ee3e40   eco        -0.6        -0.001     +1.9   0        0   die 226.3 x 226.3
16  plog       6cd0404   placement  +23.2       0          --     --       --  die 937.9 x 315.9
16  plog       6cd0404   eco        +0.2        0          +0.4   0        0   die 937.9 x 315.9
19  plog_slice 2e08eb1   eco        +0.7        0          +12.3  0        0   die 226.0 x 226.0
19  plog       2e08eb1   placement  -77.8       -6.24      --     --       --  die 936.6 x 315.6
19  plog       2e08eb1   eco        +7.3        0          +3.9   0        0   die 936.6 x 315.6
22  plog_slice 2a02218   placement  -0.1        -0.0001    --     --       --  die 227.6 x 227.6
22  plog_slice 2a02218   eco        +0.9        0          +12.6  0        0   die 227.6 x 227.6
22  plog       2a02218   placement  +18.9       0          --     --       --  die 943.1 x 317.3
22  plog       5aedc1d   eco        +5.2        0          +4.3   0        0   die 943.1 x 317.3
25  plog_slice (6ca2ff2) eco        +1.6        0          +12.7  0        0   die 226.5 x 226.5
25  plog       (6ca2ff2) eco        +11.9       0          +0.5   0        0   die 938.7 x 316.2
27  plog_slice c4ed255   placement  +7.2        0          --     --       --  die 227.6 x 226.5
27  plog_slice c4ed255   eco        -0.05       -0.00005   +11.7  0        0   die 227.6 x 226.5
28  plog       d370ad3   placement  +20.5       0          --     --       --  die 943.1 x 316.2
28  plog       d370ad3   route      +2.3        0          -11.3  0        0   die 943.1 x 316.2
28  plog       d370ad3   eco        +4.0        0          +5.2   0        0   die 943.1 x 316.2
30  plog_slice 3cf15e9   placement  +5.9        0          --     --       --  die 227.6 x 226.5
30  plog_slice 3cf15e9   eco        +0.4        0          +10.3  0        0   die 227.6 x 226.5
30  plog       3cf15e9   placement  +18.8       0          --     --       --  die 943.1 x 316.2
30  plog       3cf15e9   eco        +0.4        0          +10.0  0        0   die 943.1 x 316.2
31  plog       (0167f1d) eco        +0.9        0          +10.0  0        0   die 943.1 x 316.2
32  plog_slice (0167f1d) placement  +1.8        0          --     --       --  die 227.6 x 226.5
32  plog_slice (0167f1d) route      stopped     --         --     1 edge   --  die 227.6 x 226.5
33  plog_slice 3cd900f   route      +2.3        0          +4.4   0        0   die 227.6 x 226.5
33  plog_slice 3cd900f   eco        +1.2        0          +11.4  0        0   die 227.6 x 226.5
33  plog       c420d82   placement  +22.7       0          --     --       --  die 943.1 x 316.2
33  plog       c420d82   eco        +9.4        0          +14.3  0        0   die 943.1 x 316.2
37  plog_slice 4fdfe5d   placement  +8.5        0          --     --       --  die 227.3 x 226.3
37  plog_slice 4fdfe5d   route      -2.5        -0.0075    +6.4   1 edge   0   die 227.3 x 226.3
37  plog_slice 4fdfe5d   eco        +1.6        0          +10.7  1 edge   0   die 227.3 x 226.3
37  plog       4fdfe5d   placement  +28.0       0          --     --       --  die 941.8 x 315.9
37  plog       4fdfe5d   eco        +4.2        0          +11.2  0        0   die 941.8 x 315.9
42  plog       2fe15fc   eco        +11.0       0          +11.2  0        0   die 941.8 x 315.9
43  plog       c4e3506   eco        +11.0       0          +11.3  0        0   die 941.8 x 315.9
45  plog       f212223   eco        +3.6        0          +11.5  0        0   die 941.8 x 315.9
=== ========== ========= ========== =========== ========== ====== ======== === =================

Run 2 placed the working copy that became commit 3938ca2, so its commit is
given in parentheses. Each figure comes from ``build/LEVEL/reports/STAGE.rpt``
and ``STAGE.gate`` of ``make LEVEL-STAGE`` at that commit, four threads. Hold
is at the fast corner, from the clock tree on. Run 6 is the mutant check, and
runs 10 and 12 are the slice's whole sign-off runs and run 14 the top's,
each with a record of its own. Run 12 passed. Run 16 is the rebuild with the
store channel's landing stage and the new top grid, at eight threads, and
its top has a repair stage ``eco`` after ``finish``. Run 19 rebuilt both
levels with SLVT hold chains on the landing and credit inputs, the End queue
change and the header files on whole track periods, also at eight threads.
Runs 20 and 21 are the whole sign-off runs of that build for release 1.0,
the slice's and the top's. Run 22 rebuilt both levels with the test muxes of
kit cells and the repair prices, at eight threads; its top repair stage is
that of commit 5aedc1d, which also times shift hold. Runs 23 and 24 are the
slice's and the top's whole sign-off runs of ``make signoff`` in a fresh
clone of commit 5aedc1d with an empty build folder. Run 25 is trial E of
the slice's outline (62.5% utilization), built from commit 6ca2ff2 with that
one setting changed. Run 26 changed the top's repair stage on the layouts
of commit 5aedc1d and is judged in its record by sign-off's slack check and
flat timing. Run 27 is the slice's outline at its die area goal (trial G,
commit c4ed255), built again at eight threads in an empty build folder with the
same figures; run 28 the top on it, with the strip's clock lag and the
repair stage of commit d370ad3 (the route stage's figures are also those of
commits 50c42bd and ccd5b54, whose repair stage alone differs).
Run 29 is the slice's whole sign-off run of run 27's layout. Run 30 rebuilt
both levels with the store channel's new slice budgets (commit 3cf15e9), run
31 the top's repair stage alone on run 30's finish stage with a smaller
credit allowance, and run 32 is a trial of the slice from commit 0167f1d
with its test muxes kept out of the repair, stopped at the route stage.
Run 33 rebuilt the slice from its route stage, with the test muxes kept from
there on (commit 3cd900f), and the top from synthesis with the scan output
fix (commit c420d82), at eight threads. Run 34 is the slice's whole sign-off run of
run 33's slice, which passed, and run 35 the top's whole run of run 33's
top, unfinished at its record. Run 36 is the mutation check of the bench
of commit 708feff in CI.
Run 37 rebuilt both levels from synthesis at eight threads on the repaired
RTL of commit 4fdfe5d, with the slice's route stage leaving its one
crowded gcell edge to the router and its repair stage aiming 3 ps over. Run 38 is
sign-off's checks of run 37's layouts, each with ``--only``, run 39 is
``make ci`` in a fresh clone of commit 8aaddf0, and run 40 is sign-off's
bench, coverage and mutation checks of the bench of commit f25f0e5.
Run 41 is the slice's whole sign-off run of run 37's slice, which passed.
Runs 42 and 43 ran the top's repair stage again on run 37's finish stage,
with the port setup allowance of commit 2fe15fc and then the test selects'
repair of commit c4e3506, each followed by sign-off's checks with
``--only`` and the project's own checks.
Run 44 is the top's whole sign-off run of run 43's top on commit d1c6598,
unfinished at its record, with routing, goals and levels run alone beside
it.
Run 45 is the top's whole sign-off run of run 43's top on commit 8732860,
stopped before its end, and the top's route, finish and repair stages built
again with decap cells in the strip (commit f212223) at eight threads. Run
46 is the top's whole sign-off run of that layout, with the project's own
checks and flat timing run beside it.
