.. ----------------------------------------------------------------------------
.. 025-slice-outline.rst: two trials at the slice's die area
.. ----------------------------------------------------------------------------

=========================================
Run 25: two trials at the slice's outline
=========================================

Run 23 failed the slice's die area goal at 51,806 um2 against 51,600 um2.
The floorplan takes the core's side from the synthesized cell and macro area
(31,446 um2 at 62% utilization, 225.45 um after snapping to rows) and adds
1.08 um to the die on each side. Two trials were built at eight threads from the layout scripts of commit
5aedc1d (D from 5aedc1d, E from 6ca2ff2, which changes no layout input),
each in a build folder of its own, with one setting changed.

================================ ===================== =====================
Figure                           D: margin 0.54 um     E: utilization 62.5%
================================ ===================== =====================
Slice core, die (um)             225.45, 226.53        224.37, 226.53
Slice die area (um2)             51,316                51,316
Slice placement setup (ps)       +4.8                  -5.9
Slice tree stage setup (ps)      -26.7                 -22.1
Slice route stage                stopped: -49.3 ps     +1.0 ps setup, +10.1
                                 setup on global       ps hold, no overflow
                                 routes (floor -10)
Slice repair stage               --                    +1.6 ps setup, +12.7
                                                       ps hold, no router
                                                       violation
Slice sign-off slack check       --                    setup +0.3 ps, hold
                                                       +10.8 ps, electrical
                                                       pass
Top die (um)                     --                    938.74 x 316.17
                                                       (296,801 um2)
Top repair stage                 --                    +11.9 ps setup, +0.5
                                                       ps hold
================================ ===================== =====================

Trial D keeps the core and moves every pin 0.54 um towards it, and the
placement came out different enough that the route stage stopped on setup.
Trial E keeps the margin and packs the same cells into a core 1.08 um
narrower; it meets its die area goal and closes the slice. At the top its
repair stage left the acknowledge inputs' hold at +0.5 ps, where it aimed at
+4 ps, because more hold delay there costs their setup; sign-off reads these
inputs about 5 ps lower than the stage does (run 23).

On trial E's two levels the project's own checks pass (chains, test logic
levels, scan shift) and flat timing passes every slice crossing, but the
block's own ports read -4.5 ps of setup at SS and -16.3 ps of hold at FF
(``lg3_data`` outputs), against -2.4 ps and -3.7 ps on the layouts of commit
5aedc1d. The narrower slices move the strip's ports and registers, and the
strip's clock, padded with cells, leaves these outputs further from the
block's mean arrival at FF. A sign-off slack check of trial E's top (``--only slack``) read setup
+9.8 ps and hold -8.7 ps at FF on 1,236 store-channel endpoints into slice
2 (``st2_data[494]``), which the slice pads between its pins and its landing
registers. Trial E is therefore kept as a record and not taken into the
design: the outline change needs the strip's clock and the
acknowledge inputs' window settled with it.

