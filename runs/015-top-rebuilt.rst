.. ----------------------------------------------------------------------------
.. 015-top-rebuilt.rst: the rebuilt top, partial sign-off and flat checks
.. ----------------------------------------------------------------------------

=====================================
Run 15: rebuilt top
=====================================

The top with the scan output buffers (commit d99f22b, whose CI build in a
fresh clone passed 35 of 35 steps in 40 minutes) was judged by
``signoff run signoff/plog.toml --only structure,crossings,electrical -j 4``
and by the project's flat checks on the same build. The partial run is no
sign-off; the other checks were not run on this layout.

============================== ============ =====================================
Figure                         Limit        Measured
============================== ============ =====================================
Structure, crossings           pass         pass, pass (14 of 14 crossing items)
Electrical                     pass         pass (19 of 19 items)
Setup WNS, finish stage (SS)   0 ps         -52.6 ps, TNS -17.0 ns
Hold WNS, finish stage (FF)    0 ps         +4.0 ps
Setup WNS, placement           --           -237.5 ps (reset bound, repaired later)
Latest register arrival, flat  650 ps       603.0 ps
Skew over the block, flat      120 ps       38.6 ps
Skew within each slice, flat   60 ps        23.8 ps
Flat setup, func and mbist     0 ps         -56.8 ps (st_* into slice 0)
Flat hold, func and mbist      0 ps         -2.3 ps (lg2_data outputs)
Flat hold, shift               0 ps         -5.9 ps (lg2_data outputs)
SLVT share of the top's cells  32%          14.1%
Scan shift, routed netlists    all pass     72 of 72
============================== ============ =====================================

The scan output buffers moved the placement, so that stage A of slice 3's
reset came to lie about 900 um from ``rst_n`` and placement reads -237.5 ps
on its 740 ps bound. The tree and route stages repair it. The store channel
into the slices keeps its setup miss, with 430 to 435 ps of the slices'
350 ps input budget used.
