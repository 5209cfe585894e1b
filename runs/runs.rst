.. ----------------------------------------------------------------------------
.. runs.rst: table of the flow runs that decided something
.. ----------------------------------------------------------------------------

============
Run table
============

Each run that decided something is listed in this table, with a record of its
own beside this file. Timing is at the slow corner with an ideal clock, 5%
derate and the specification's 22 ps uncertainty. Hold, global-route
overflow and router DRC are not measured before the clock tree and routing,
which no run has reached yet.

=== ========== ========= ========== =========== ========== ==== ======== === =================
Run Level      Commit    Stage      WNS (ps)    TNS (ns)   Hold Overflow DRC Area (um2)
=== ========== ========= ========== =========== ========== ==== ======== === =================
1   plog       0ae02a7   synthesis  -8,040      n/a        --   --       --  CRC 6,779 cells
2   plog_slice (3938ca2) placement  -78.1       -121       --   --       --  core 219.0 x 219.0
3   plog       d70c6e4   placement  -2,334.7    -1,882     --   --       --  die 917.1 x 308.6
4   plog_slice 3938ca2   placement  -106.9      -361.8     --   --       --  core 219.0 x 219.0
4   plog_slice ee8b0ef   placement  +9.4        0          --   --       --  core 219.0 x 219.0
4   plog_slice 57b015c   placement  +3.5        0          --   --       --  core 219.0 x 219.0
5   plog       57b015c   placement  -487.5      -195.1     --   --       --  die 917.1 x 308.6
5   plog       c60a359   placement  -878.6      -247.8     --   --       --  die 917.1 x 308.6
7   plog       22fec7f   placement  +32.0       0          --   --       --  die 934.4 x 315.1
=== ========== ========= ========== =========== ========== ==== ======== === =================

Run 2 placed the working copy that became commit 3938ca2, so its commit is
given in parentheses. Each figure comes from ``build/LEVEL/reports/place.rpt``
of ``make LEVEL-place`` at that commit.
