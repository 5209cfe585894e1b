.. ----------------------------------------------------------------------------
.. 003-top-scan-enable.rst: top placement limited by the slice's scan enable
.. ----------------------------------------------------------------------------

==============================================
Run 3: top placement against the slice's view
==============================================

The top level of commit d70c6e4 was synthesized and placed with the slice's
timing view from run 2. Placement reported a worst setup slack of
-2,334.7 ps and a total of -1,882 ns, on 59,491 instances at 72%
utilization. Every worst path ended at a slice's ``scan_en`` pin::

   100.0  100.0 v input external delay
    25.4  125.4 v scan_en (in)
    ...
    15.6  997.6 v u_slice3/scan_en (plog_slice)
 -2055.1 -1337.1   library setup time
        -2334.7   slack (VIOLATED)

The slice's view asked for ``scan_en`` 2,055 ps ahead of the clock, because
its own placement had left ``scan_en`` unconstrained (run 2) and repair had
not built its tree for speed. Two changes followed. ``scan_en`` has an input
delay at both levels (commit 348936a). The layout constraints give it a
setup multicycle of ten core cycles, because it switches only in shift mode
at 10 ns, where the shift mode's own constraints time it (commit c39076f).

Run 3 also showed ``rst_n`` and ``apb_rst_n`` without an input delay. Both
are asynchronous inputs bounded by ``set_max_delay`` in every mode, and the
flow gate lists them as such.

The APB clock mux was seen here to let ``clk`` reach the APB registers while
``test_mode`` was held at 0, because synthesis had added a consensus term.
The mux is now built from kit cells (commit 348936a).
