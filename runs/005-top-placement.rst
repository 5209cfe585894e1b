.. ----------------------------------------------------------------------------
.. 005-top-placement.rst: top placement, legalization and the commit port
.. ----------------------------------------------------------------------------

=====================================
Run 5: top placement
=====================================

The top of commit 57b015c placed at -487.5 ps. The worst paths ran from the
log-port boundary registers to their pins::

    0.0    0.0 ^ lg_data_q[970]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  249.2  249.2 ^ lg_data_q[970]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  300.4  549.6 v _39194_/Y (INVx1_ASAP7_75t_SL)
  230.7  780.3 v output16937/Y (BUFx2_ASAP7_75t_L)
                -486.0   slack (VIOLATED)

Repair had ended at -154 ps, but legalization then moved cells by up to
296 um and lengthened the wires by 51%. The placer had put 5,764 cells into
the rows of the 10 um channels between the slices, far from what they drive,
and legalization pulled them back. Three changes followed in commit c60a359:
a soft placement blockage over the core above the strip, so that the plain
channels hold no cells; a legalization ahead of repair; and ten core cycles
for the scan inputs, whose chains cross between the strip's groups and move
data only in shift mode. A hard blockage failed the placement check, because
the rows' end and tap cells stay in the channels.

The results are listed in this table.

============================== ============ ============
Figure                         57b015c      c60a359
============================== ============ ============
Worst setup slack              -487.5 ps    -878.6 ps
Total negative slack           -195.1 ns    -247.8 ns
Legalization, largest move     296 um       121 um
Legalization, wire growth      51%          3%
Placed instances               64,913       62,019
SLVT share of cells            15.6%        25.6%
Scan chains, flops             1,204-1,205  1,204-1,205
============================== ============ ============

With the wires under control the worst path is now the commit port's
progress arithmetic (``u_commit.progress``), about 30 levels of logic that
need 1,619 ps. That is an RTL path, to be pipelined in the commit port, and
the top stays open at placement. The top no longer buffers its ports: the
north ports feed the slices' pins directly, and their buffers could only be
placed in the strip, far below. Sign-off's electrical check asks for a buffer
at every port, which remains open at the top.
