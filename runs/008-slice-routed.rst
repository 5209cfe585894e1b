.. ----------------------------------------------------------------------------
.. 008-slice-routed.rst: slice clock tree, routing and GDS
.. ----------------------------------------------------------------------------

=====================================
Run 8: slice routed
=====================================

The slice was built with ``make plog_slice-finish plog_slice-views`` (four
threads) at commit 154ba7f. The tree is built with M5 wire values and
BUFx12-class buffers. The macros' clock pins are taken off the clock before
the tree and hung on free-running leaves of the register tree after it,
because the tree builder had clocked them on a tree of their own, ahead of
the registers around them. A first choice of the nearest leaf put three
data macros behind clock gates, and the workload then read wrong data on
the final netlist. Timing is repaired after the tree and again on the
global routes, with a hold margin of 25 ps.

The first routed layouts kept six M4 spacing faults where the data macros
of neighbouring banks abutted, and over 500 at the two R0 header files,
whose pins sat where the router could not reach them clear of the files'
own M4 supply bars. The floorplan now leaves 0.096 um between banks and
places the R0 header files 24 nm west of the site grid. The router then
finishes with no fault.

The stage figures are listed in this table (setup at the slow corner, hold
at the fast corner, each in a session with one corner loaded; extracted
parasitics from route on).

========== =========== =========== ========== ========== ============ ========
Stage      Setup WNS   Hold WNS    Insertion  Spread     Instances    Util.
========== =========== =========== ========== ========== ============ ========
place      +7.8 ps     --          ideal      --         116,136      64%
cts        +19.6 ps    +12.0 ps    261.6 ps   60.2 ps    123,661      65%
route      +16.0 ps    +14.3 ps    272.2 ps   64.5 ps    135,515      67%
finish     +16.0 ps    +14.3 ps    272.2 ps   64.5 ps    666,196      67%
========== =========== =========== ========== ========== ============ ========

Global routing has no overflow, and detailed routing ends with no fault and
no antenna fault. The spread column is the stage report's spread of latest
arrivals, including clock-gated registers. The flat clock check of run 9
measures 23.8 ps of skew inside every slice. Fill brings the instance count
to 666,196. The slice has 135,515 instances before fill, against the
130,000 cells of the specification's limits, after 12,351 hold buffers
were added on the global routes.

The finished slice's views (LEF, netlist, Liberty and SPEF for the slow,
typical and fast corners) are written one corner per session, from
constraints without ``set_driving_cell``.
