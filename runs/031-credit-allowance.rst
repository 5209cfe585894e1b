.. ----------------------------------------------------------------------------
.. 031-credit-allowance.rst: the top's credit allowance at 4 ps (trial)
.. ----------------------------------------------------------------------------

==================================================
Run 31: the credit and acknowledge allowance, 4 ps
==================================================

Run 30's top read -1.2 ps of setup at SS on the credit and acknowledge
inputs in sign-off's slack check (``lg0_credit`` to ``credit_q[0]``), with
hold in hand. Its repair stage pads these inputs with SLVT buffers for an
early delay 6 ps earlier than the constraints', sign-off's difference on
their hold in runs 23 and 24. A trial took that allowance to 4 ps and ran
the top's repair stage again on run 30's finish stage (build from commit
0167f1d with that one change).

=============================== ======================= ====================
Figure                          Run 30 (6 ps)           Run 31 (4 ps)
=============================== ======================= ====================
Repair stage, setup             +0.4 ps (ak2_tag[1])    +0.9 ps (ak0_tag[3])
Repair stage, hold              +10.0 ps                +10.0 ps
Sign-off slack check, setup     -1.2 ps (lg0_credit)    -2.5 ps (ak1_tag[0])
Sign-off slack check, hold      +0.1 ps (wb3_id[3])     +0.3 ps (wb3_id[3])
=============================== ======================= ====================

Less padding did not give the setup back in sign-off's reading: the stage
read 0.5 ps more setup and sign-off 1.3 ps less, 3.4 ps below the stage's
reading against 1.6 ps in run 30. The difference between the two readings
on these inputs moves by more than the padding changes, so the allowance
stays at 6 ps and the trial was not taken into the design. These inputs
have 400 ps of late and 0 ps of early budget into strip registers; closing
them needs a wider window there (the capture registers' place and clock, or
the budgets), not another padding amount.
