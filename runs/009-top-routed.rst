.. ----------------------------------------------------------------------------
.. 009-top-routed.rst: top clock trunk, routing and flat timing
.. ----------------------------------------------------------------------------

=====================================
Run 9: top routed, flat timing
=====================================

The top was built with ``make plog-finish plog-views`` (four threads) on the
routed slice of run 8. A trunk of 17 buffers runs from the southwest corner
to the strip's centre and splits as a balanced H to the four slice clock
pins. The top's own register tree hangs on the same trunk, and its insertion
is matched to the slices' mean register arrival. The two register files are
clocked from the register tree. Routing ends with no overflow and no router
fault.

The stage figures are listed in this table (setup at the slow corner, hold at
the fast corner, one corner loaded, extracted parasitics at finish).

========== ============== ============ =========== ============
Stage      Setup WNS      Setup TNS    Hold WNS    Instances
========== ============== ============ =========== ============
place      -685.2 ps      -111.4 ns    --          60,238
cts        -0.02 ps       -0.04 ps     -27.5 ps    63,922
route      -43.1 ps       -18.2 ns     -27.4 ps    68,066
finish     -46.0 ps       -26.3 ns     -12.4 ps    68,066
========== ============== ============ =========== ============

Placement here is timed against the routed slice's views, whose arcs carry
the slice's own clock insertion while the top's clock is still ideal, so its
figure reads about 700 ps too pessimistic. Continuous integration places the
top against the slice's placed views, where the same netlist and scripts
give +32.0 ps (run 7). SLVT cells are 12.0% of the top's cells and 10.3% of
the slice's.

Clock
=====

The project's clock check (``make check-clock CHECK_STAGE=finish``) reads
both routed netlists flat, each slice's slow SPEF at its instance and the
top's SPEF, at the slow corner without derates. Every limit is met, as this
table shows.

============================== ============ ================
Figure                         Limit        Measured
============================== ============ ================
Latest register arrival        650 ps       598.5 ps
Skew over the block            120 ps       46.8 ps
Skew within each slice         60 ps        23.8 ps
Registers clocked by clk                    106,692
============================== ============ ================

Flat timing
===========

``make flat-timing`` times both levels flat with extracted parasitics in
every mode at the slow and fast corners. The whole design gives these
worst slacks.

====== ========== ========== ==========
Mode   Corner     Setup      Hold
====== ========== ========== ==========
func   slow       -471.8 ps  +24.7 ps
func   fast       +52.3 ps   -8.0 ps
mbist  slow       -471.8 ps  +24.7 ps
mbist  fast       +52.3 ps   -8.0 ps
shift  slow       +4,259 ps  +24.5 ps
shift  fast       +5,636 ps  -11.4 ps
====== ========== ========== ==========

The setup misses at the slow corner in ``func`` and ``mbist`` are scan paths:
the scan outputs and inputs of slices 2 and 3 run about 900 um to the west
edge, and those modes time them at 740 ps::

    Startpoint: u_slice3/u_txn_state.trk_done_mask[2]$_DFF_P_
    Endpoint: scan_out[64] (output port clocked by clk)
           -471.8   slack (VIOLATED)

The layout constraints give these ports ten core cycles, because scan data
moves only in ``shift``, so the flow never repaired them. Whether the scan
ports get an exception in ``func`` and ``mbist`` is open.

Across the slice boundary, the worst paths of each port group over the four
slices are listed in this table (``func``, setup at slow, hold at fast). The
budget's use is the arrival at the slice pin after the slices' mean clock
arrival for inputs, and the time left to the capturing register for
outputs, against the slice's own port budgets.

========== ====== ========== ========== ============ ==========
Ports      Way    Setup      Hold       Budget use   Budget
========== ====== ========== ========== ============ ==========
``st_*``   in     -52.8 ps   +10.9 ps   568.8 ps     350 ps
``st_*``   out    +66.8 ps   +72.1 ps   403.4 ps     350 ps
``rl_*``   out    +15.8 ps   +84.4 ps   371.2 ps     320 ps
``wb_*``   in     -11.1 ps   +54.2 ps   479.8 ps     320 ps
``lg_*``   in     +315.6 ps  +42.8 ps   223.1 ps     150 ps
``lg_*``   out    +182.9 ps  +64.9 ps   237.7 ps     250 ps
``ak_*``   in     +58.6 ps   +37.7 ps   214.0 ps     150 ps
``trk_*``  in     +44.7 ps   +18.4 ps   475.8 ps     300 ps
``trk_*``  out    +82.3 ps   +57.2 ps   436.3 ps     350 ps
``cfg_*``  in     +62.0 ps   +58.3 ps   461.1 ps     400 ps
========== ====== ========== ========== ============ ==========

The top uses more than the slice's budgets on most groups, yet most paths
still meet, because the slices leave slack inside. The store channel and
writeback done into the slices miss setup by up to 53 ps. Their path runs
from the north port through its buffer and the hold cells that repair added
for the fast corner, so setup and hold at the slice pins leave no common
window with the present budgets. The store inputs need more hold margin
inside the slice, or wider budgets at both levels.

Not run
=======

The top's whole sign-off has not been run. Trial runs of its layout and
timing groups on an earlier build (trunk buffers 100 um apart) passed placement,
macros, grid, parasitics and corners, and failed slack (the scan ports and
the store channel above, and 652 store-channel hold ends at -26.7 ps) and
electrical (47 pins over the slew limit). The routed trunk reached the
slice pins in about 400 ps against the 310 ps that the specification
budgets, although the registers' arrival stays within 650 ps. DRC and LVS of
the top were not run.
