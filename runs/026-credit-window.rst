.. ----------------------------------------------------------------------------
.. 026-credit-window.rst: the top's credit and acknowledge window, the log
.. outputs in the top's repair stage
.. ----------------------------------------------------------------------------

=======================================================
Run 26: the credit and acknowledge window at the top
=======================================================

Run 23 left the acknowledge inputs 1.1 ps short of hold at FF (``ak0_tag[6]``
to ``ak_tag_q[6]``), with setup at +2.6 ps: the window between SS setup and
FF hold on these inputs is about 3.7 ps wide in sign-off's reading. The top
was rebuilt at eight threads on the slice of commit 5aedc1d with two changes
to its repair stage, each judged on that stage's report, on a sign-off slack
check (``--only slack``) and on flat timing across both levels.

Commit eb27d23. Every cell on the paths from the credit and acknowledge
inputs to their strip registers goes to SLVT, not only the chain of buffers
from the pin, and the padding uses SLVT buffers alone. SLVT's delay at SS is
about 1.7 times its delay at FF, against 1.9 to 2.0 for RVT, so each
picosecond of hold delay costs less setup. The early input delay of these
ports in this stage is 6 ps earlier than the constraints', the difference
sign-off read on them in runs 23 and 24.

Commit ccd5b54. The stage reads the log outputs' delays as the flat timing
of the whole block reads them (45 ps late, 57 ps early beyond the outputs'
budgets), so that it repairs the ``lg*`` outputs that flat timing failed at
-2.4 ps setup and -3.7 ps hold on the layouts of commit 5aedc1d.

=============================== =================== ======================
Figure                          before (5aedc1d)    after (ccd5b54)
=============================== =================== ======================
Sign-off slack check, setup     +2.6 ps             +14.0 ps (eb27d23)
Sign-off slack check, hold      -1.1 ps (ak0_tag)   +3.6 ps (eb27d23)
Flat timing, worst setup        -2.4 ps             +5.9 ps
Flat timing, worst hold         -3.7 ps (lg3_data)  +11.7 ps
=============================== =================== ======================

The slack check of eb27d23's top passed in every mode and corner; the only
failure in that run was the pending row that still expected the old miss.
