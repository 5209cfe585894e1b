.. ----------------------------------------------------------------------------
.. 032-test-mux-kept.rst: the slice with its test muxes kept out of the
.. repair (trial)
.. ----------------------------------------------------------------------------

===================================================
Run 32: the test muxes kept out of the repair
===================================================

Run 30's slice failed the test logic level check on three macro write data
pins, where the route stage's repair had rebuilt a BIST mux bit into two
cells. In a trial build from commit 0167f1d the slice's floorplan marked all
5,216 mux cells (``u_bist_mux`` and ``u_bypass_mux`` bits) as not to be
touched, so that no repair could resize, move into other logic or rebuild
them. The rest of the build was run 30's.

================ ==============================================
Slice stage      Figure
================ ==============================================
Placement        +1.8 ps setup (run 30: +5.9 ps)
Tree             -26.6 ps setup on placement estimates, +11.7
                 ps hold (run 30: -18.4 ps)
Route            stopped: one global-route edge over its
                 capacity by one track after the incremental
                 route and again after the whole reroute
================ ==============================================

The muxes keep the drive strengths that synthesis gave them, and the
placement's repair worked around them, which changed the placement enough
to leave one gcell edge a track over at the slice's density of 0.64 (run
27 saw the same at 0.66). The change was not taken into the design; the
three pins stay open in ``signoff/pending``. A mux cell kept at its size but
left free to be resized in place, or the route stage's repair kept from
rebuilding cones that hold a mux, would answer the same cause with less
disturbance; neither was tried.
