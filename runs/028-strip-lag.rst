.. ----------------------------------------------------------------------------
.. 028-strip-lag.rst: the strip's clock lag and the top's repair stage on the
.. slice of commit c4ed255
.. ----------------------------------------------------------------------------

==============================================================
Run 28: the strip's clock lag and the inputs into the slices
==============================================================

Run 27's top, on the slice of commit c4ed255, read -1.9 ps of store-channel
hold at FF in sign-off's slack check. The strip's registers were made to
lag the slices' mean arrival by 8 ps at SS (``clock_top_lag``, commit
50c42bd), which moves the block's port reference later and leaves the
strip-to-slice paths 47 ps of hold and 100 ps of setup to spare. The top was
rebuilt at eight threads in three steps, each a build folder of its own
(H, H2 and I), the slice being that of run 27 built again from c4ed255.

H, the repair stage of commit ccd5b54. The tree stage reports six pad
buffers at the root of the strip's tree and the strip's registers 7.7 ps
after the slices' mean arrival. The repair stage read -0.6 ps of setup on
``ak2_tag[0]``, whose port buffer the general hold repair had made a hold
cell (``HB1xp67``), and flat timing read -11.6 ps there.

H2, the SLVT padding of the credit, acknowledge and transaction inputs run
before the general hold repair, with the hold cells kept out of it. The
stage read +4.0 ps setup and +1.4 ps hold. Sign-off's slack check
(``--only slack``) read setup +4.0 ps and hold -3.9 ps at FF in every mode:
550 endpoints, all inputs that pass straight into a slice through their port
buffer (worst ``st0_data[300]`` to ``u_slice0``), 5.3 ps below the stage's
reading. Flat timing read -7.1 ps of setup at SS on ``ak1_tag[5]`` (the
register's input path still holds two hold cells from the route stage), and
every slice crossing passed.

I, commit d370ad3. The 2,524 inputs that pass straight into a slice keep
their single port buffer, which steps to a slower twin (RVT of the same
size, then ``BUFx2`` RVT) where its hold at the slice pin, with 6 ps taken
off for sign-off's difference, is under the 4 ps margin and its setup keeps
5 ps: 2,697 steps. No cell is added in the north channel. The stage reads
setup +4.0 ps and hold +5.2 ps, with no router violation.

The tree and route stage figures of H, H2 and I are the same (the repair
stage alone differs): placement +20.5 ps; tree stage -1.7 ps setup
(``lg3_valid``) and -2.0 ps hold on placement estimates; route stage
+2.3 ps setup, -11.3 ps hold on global-route estimates; finish +14.2 ps
setup, -5.1 ps hold before the repair stage.

Sign-off's slack check of I (``--only slack``) read setup +4.4 ps at SS and
hold -0.2 ps at FF in every mode on 2 endpoints, ``st0_data[300]`` and
``st0_data[49]`` into ``u_slice0`` (was -3.9 ps on 550 endpoints in H2).
Their port buffers are already ``BUFx2`` RVT, the slowest buffer among the
kit's regular cells, so the last 0.2 ps belongs to the slice's minimum input
budget at slice 0's placement; that needs the slice built and signed off
again, and is listed in ``signoff/pending``. Flat timing of I passed every
slice crossing; the block's credit, acknowledge and transaction inputs read
-7.1 ps of setup at SS (``ak1_tag[5]`` to ``ak_tag_q[13]``). Flat timing
counts these inputs from the register nearest the mean arrival of all the
block's registers, a gated register of ``u_slice0`` whose clock arrives at
689.7 ps at SS, against 589.5 ps at the strip register that captures
``ak1_tag[5]``; the repair stage and sign-off count them from a strip
register. The stage read +4.0 ps on the same path group.

A run of sign-off's constraint audit alone on I's top (``--only
sdc,constrained,exceptions,clocks -j 3``, before the configurations set
``patience``) spent 36 minutes on the timing runs of every mode and corner,
then in func mode at SS made its first pass over 4,881 ports in 28 minutes
without beginning the second. It was stopped unfinished.
