.. ----------------------------------------------------------------------------
.. 011-slice-eco.rst: the slice's repair stage for input hold
.. ----------------------------------------------------------------------------

=====================================
Run 11: slice repair stage
=====================================

Run 10 failed hold at the fast corner by 3.5 ps on ten paths from
``scan_in[2]``, while the flow's own stage report read +14.3 ps. This run
found the cause and added the repair stage ``eco`` as the slice's last
stage (commit 0ee4517, ``make plog_slice-eco plog_slice-views``, four
threads).

Diagnosis
=========

The same path was read in three sessions on the finished slice of run 8.
Sign-off's slack comes from its run 10 report; the two flow sessions were
scripts run by hand on ``build/plog_slice/finish.odb``.

================================= ============ ============ ==============
Session                           Reference    Path slack   Worst input
                                  register at               hold
================================= ============ ============ ==============
Slow and fast corners together    --           +16.7 ps     +14.3 ps
Fast corner alone, flow extract   150.7 ps     +5.4 ps      +3.1 ps
Sign-off, fast corner (run 10)    147.6 ps     -3.5 ps      -3.5 ps
================================= ============ ============ ==============

Input budgets count from the register whose clock arrival lies nearest the
mean (``at_mean_arrival``). In a session with both corners the helper takes
one register for both, chosen by the larger of its two distances from each
corner's mean, and that register read the input hold 11 ps better at the
fast corner than the one that a fast-only session takes. The remaining
5 to 9 ps (``st_data[180]`` and ``scan_in[2]``) come from the difference
between the flow's extraction and sign-off's: sign-off's capture clock
reads 3.4 ps later and its data 5.2 ps earlier on this path. The flow's
stages also read the constraints before any parasitics existed, so the
register that they took was chosen on pin loads alone.

Repair stage
============

``flow/plog_slice/eco.tcl`` reads ``finish`` with its extracted wires
first and the constraints after them. It counts every input's hold from the
register nearest the fast corner's own mean arrival, less an allowance of
10 ps (``eco_port_hold_allowance``) for the extraction difference, and
repairs hold to a margin of 5 ps (``eco_hold_margin``) in a session that
also holds the slow corner, so that no hold buffer costs setup there. It
then routes the changed nets, fills and streams ``eco.gds``. When nothing
needs repair it writes ``eco.*`` as a copy of ``finish``. Sign-off and the
views read ``eco``.

============================ ============ ============
Figure                       finish       eco
============================ ============ ============
Setup WNS (SS)               +16.0 ps     +15.8 ps
Hold WNS (FF, both corners)  +14.3 ps     +15.3 ps
Input hold, fast alone       +3.1 ps      +16.8 ps
Hold buffers added           --           1,654
Cells resized                --           179
Router violations            0            0
Standard cells               129,687      131,341
============================ ============ ============

The repair found 3,669 endpoints under the margin with the allowance,
nearly all of them store-channel and scan inputs, and took the router from
343 markers in its first pass to none in its sixth. The fast-only reading
of the input hold comes from sessions like the second row of the diagnosis
table; on ``finish`` that session read the constraints before the
parasitics, and on ``eco`` after them. The slice now holds 131,341
standard cells (``make check-utilization``), above the 130,000 of the
limits' cells line; sign-off's size check reads the synthesized netlist.
