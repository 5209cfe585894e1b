.. ----------------------------------------------------------------------------
.. 013-top-routed.rst: top scan ports, port references and routing
.. ----------------------------------------------------------------------------

======================================
Run 13: top routed on the signed slice
======================================

The top was built again on the slice of run 11 with ``make plog-finish
plog-views`` (commit 6c67dfd, four threads), then judged with ``make
check-clock``, ``make flat-timing``, ``make equiv``, ``make check-chains`` and
``make sim-scan-top``. Three changes came before it, each found in this run's
earlier builds.

Scan ports
==========

With the layout's multicycles on the scan ports taken out, placement timed
the chains of slices 2 and 3 at one core cycle across about 900 um to the
west edge: fourteen BUFx6f stages, 550 to 580 ps. Repair then judged the
period out of reach (RSZ-9960) and left the commit logic at -100.6 ps. Run 9
had seen the same ports at -471.8 ps in flat timing.

Outside test mode the scan ports carry nothing. Each of the 72 scan outputs
now passes an AND gate with ``test_mode`` at its port, put in by the top's
place stage after the chains are stitched, so the functional and BIST modes
hold it at 0. Gating the scan inputs the same way broke the top's
equivalence proof (the slices' scan inputs are compare points there), so
``scan_in`` keeps its hold check in ``func`` and ``mbist`` and its setup
paths are declared false. The proof of that exception is the pair of
equivalence proofs: with ``scan_en`` held at 0, each level's routed netlist
equals RTL that has no scan, so nothing depends on ``scan_in``.

Port references
===============

The input and output budgets count from the register nearest the mean clock
arrival. The flow read its constraints before any parasitics existed, so the
register was chosen on pin loads alone, and it sat 46 ps from the mean at
the fast corner. The stages after the tree now read the constraints again
once the wires have parasitics, and a layout session, which holds both
corners, takes the register nearest the slow mean for late delays and the
one nearest the fast mean for early ones, as sign-off's one-corner sessions
do. The unloaded inputs ``apb_paddr[1:0]`` count from the clock's edge,
since counted from a register pin the timer listed them as unconstrained
endpoints. The clock pads at the root of the top's tree are SLVT buffers.

Figures
=======

The stage figures are listed in this table (setup at SS, hold at FF,
extracted wires at finish).

========== ============== ============ =========== ============
Stage      Setup WNS      Setup TNS    Hold WNS    Instances
========== ============== ============ =========== ============
place      +22.0 ps       0            --          61,196
cts        -19.3 ps       -0.20 ns     +0.4 ps     --
route      -50.5 ps       -16.5 ns     -13.3 ps    --
finish     -54.8 ps       -16.2 ns     -5.1 ps     2,701,171
========== ============== ============ =========== ============

Detailed routing ended with no violation. The flat checks read both routed
netlists with the top's SPEF and each slice's SPEF at its instance.

============================== ============ =====================================
Figure                         Limit        Measured
============================== ============ =====================================
Latest register arrival        650 ps       622.8 ps
Skew over the block            120 ps       60.5 ps
Skew within each slice         60 ps        23.8 ps
Mean arrival, SS               --           top 577.3 ps, slices 584.0 to 607.8 ps
Flat setup, func and mbist     0 ps         -60.6 ps (st_* into slice 2)
Flat hold, func and mbist      0 ps         -2.5 ps (lg3_data outputs)
Flat hold, shift               0 ps         -5.2 ps (lg3_data outputs)
Scan chains                    within 5%    1,516 to 1,517 and 1,204 to 1,205
Scan shift, routed netlists    all pass     72 of 72
Equivalence, routed netlists   proved       both levels (scan_en at 0)
SLVT share                     32%          10.4% top, 10.2% slice
============================== ============ =====================================

Flat timing shows no scan path among the worst now. The store channel into
the slices fails setup at SS: the hold cells that its inputs take at the
north port buffers for the fast corner (up to four HB1 cells, 90 to 130 ps
at SS) leave the top 429 to 497 ps of the path where the slices budget 350.
The fast-corner hold margin of those inputs in flat timing is 9 to 22 ps,
so little of that delay can go. Run 9 read its placement figure of -685.2
ps as an effect of the slices' views; that reading does not hold, since the
timer takes each slice's own insertion off while the clock is ideal (the
capture latency at a slice's clock pin reads -209.6 ps) and the top now
places at +22.0 ps against the same kind of views. The cause of run 9's
figure was not traced.
