.. ----------------------------------------------------------------------------
.. port_budgets.rst: slice budgets and flat slack, written by make budget-table
.. ----------------------------------------------------------------------------

This table is written by ``make budget-table`` (``scripts/budget_table.py``)
from the slice's interface constraints and the flat timing reports of
``make flat-timing``, on layouts built from commit f212223. It is not edited by
hand. Late and Early are the slice's budgets in ps. Use SS and Use FF are the
worst uses of the four placements, counted from the slice's mean clock
arrival (Logger specification, section 10.5). Each slice column gives the
worst flat setup slack at SS and hold slack at FF of the paths that cross
its boundary in that group, and Binds names the slice with the least slack.

Mode func
---------

The budgets and flat slacks in mode ``func`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  400  -45   404.3  -21.8  +29.6 / +31.2   +25.4 / +35.6  +33.2 / +27.9   +30.3 / +30.9   setup 1, hold 2
``st_*``   out 410  -10   405.6  -2.0   +132.3 / +86.1  +122.4 / +58.9 +100.5 / +56.1  +103.8 / +53.4  setup 2, hold 3
``rl_*``   out 380  -10   378.0  -1.5   +125.2 / +83.0  +101.6 / +69.1 +79.7 / +66.2   +84.5 / +63.5   setup 2, hold 3
``wb_*``   in  380  -40   374.1  -22.1  +60.2 / +30.4   +56.0 / +34.8  +63.8 / +27.0   +60.9 / +30.1   setup 1, hold 2
``lg_*``   in  270  5     240.9  7.4    +261.6 / +85.5  +313.1 / +66.6 +317.5 / +55.7  +334.3 / +55.5  setup 0, hold 3
``lg_*``   out 300  5     219.4  7.1    +222.7 / +39.5  +242.6 / +52.0 +214.2 / +57.8  +204.1 / +53.0  setup 3, hold 0
``ak_*``   in  200  0     207.2  2.3    +94.1 / +63.7   +67.0 / +78.0  +87.4 / +60.6   +108.3 / +58.6  setup 1, hold 3
``trk_*``  in  480  40    496.3  19.0   +100.0 / +51.6  +247.8 / +33.0 +266.5 / +36.4  +84.8 / +68.5   setup 3, hold 1
``trk_*``  out 510  -5    439.9  -1.8   +95.9 / +92.6   +327.4 / +37.4 +116.9 / +68.2  +92.2 / +178.9  setup 3, hold 1
``cfg_*``  in  540  30    508.9  34.6   +85.2 / +144.2  +105.2 / +68.1 +114.3 / +62.1  +54.1 / +122.9  setup 3, hold 2
``sts_*``  out 400  -5    401.3  5.8    +105.6 / +168.8 +323.6 / +56.0 +123.4 / +75.2  +103.3 / +162.8 setup 3, hold 1
``bist_*`` in  460  35    381.0  60.8   +108.3 / +162.7 +223.7 / +96.6 +222.9 / +104.5 +112.2 / +173.4 setup 0, hold 1
``bist_*`` out 420  20    373.3  18.2   +122.4 / +184.0 +257.7 / +83.0 +92.5 / +170.1  +112.3 / +214.2 setup 2, hold 1
``rst_n``  in  460  10    340.7  14.0   +233.2 / +83.3  +282.7 / +61.5 +309.2 / +47.7  +151.2 / +136.2 setup 3, hold 2
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode mbist
----------

The budgets and flat slacks in mode ``mbist`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  400  -45   404.3  -21.8  +29.6 / +31.2   +25.4 / +35.6  +33.2 / +27.9   +30.3 / +30.9   setup 1, hold 2
``st_*``   out 410  -10   405.6  -2.0   +132.3 / +86.1  +122.4 / +58.9 +100.5 / +56.1  +103.8 / +53.4  setup 2, hold 3
``rl_*``   out 380  -10   378.0  -1.5   +125.2 / +83.0  +101.6 / +69.1 +79.7 / +66.2   +84.5 / +63.5   setup 2, hold 3
``wb_*``   in  380  -40   374.1  -22.1  +60.2 / +30.4   +56.0 / +34.8  +63.8 / +27.0   +60.9 / +30.1   setup 1, hold 2
``lg_*``   in  270  5     240.9  7.4    +261.6 / +85.5  +313.1 / +66.6 +317.5 / +55.7  +334.3 / +55.5  setup 0, hold 3
``lg_*``   out 300  5     219.4  7.1    +222.7 / +39.5  +242.6 / +52.0 +214.2 / +57.8  +204.1 / +53.0  setup 3, hold 0
``ak_*``   in  200  0     207.2  2.3    +94.1 / +63.7   +67.0 / +78.0  +87.4 / +60.6   +108.3 / +58.6  setup 1, hold 3
``trk_*``  in  480  40    496.3  19.0   +100.0 / +51.6  +247.8 / +33.0 +266.5 / +36.4  +84.8 / +68.5   setup 3, hold 1
``trk_*``  out 510  -5    439.9  -1.8   +95.9 / +92.6   +327.4 / +37.4 +116.9 / +68.2  +92.2 / +178.9  setup 3, hold 1
``cfg_*``  in  540  30    508.9  34.6   +85.2 / +144.2  +105.2 / +68.1 +114.3 / +62.1  +54.1 / +122.9  setup 3, hold 2
``sts_*``  out 400  -5    401.3  5.8    +105.6 / +168.8 +323.6 / +56.0 +123.4 / +75.2  +103.3 / +162.8 setup 3, hold 1
``bist_*`` in  460  35    381.0  60.8   +108.3 / +162.7 +223.7 / +96.6 +222.8 / +104.5 +112.2 / +173.4 setup 0, hold 1
``bist_*`` out 420  20    373.3  18.2   +122.4 / +184.0 +257.7 / +83.0 +92.5 / +170.1  +112.3 / +214.2 setup 2, hold 1
``rst_n``  in  460  10    340.7  14.0   +233.2 / +83.3  +282.7 / +61.5 +309.2 / +47.7  +151.2 / +136.2 setup 3, hold 2
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode shift
----------

The budgets and flat slacks in mode ``shift`` are listed in this table.

========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
Group      Dir Late Early Use SS Use FF Slice 0          Slice 1          Slice 2          Slice 3          Binds
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
``st_*``   in  400  -45   3065.0 -22.2  +6628.4 / +30.7  +6624.2 / +35.1  +6632.0 / +27.3  +6629.1 / +30.4  setup 1, hold 2
``st_*``   out 410  -10   3083.4 -1.4   +6720.8 / +86.8  +6705.0 / +59.7  +6683.1 / +56.8  +6686.5 / +54.1  setup 2, hold 3
``rl_*``   out 380  -10   3085.8 -0.9   +6673.3 / +83.7  +6654.3 / +69.8  +6632.4 / +67.0  +6637.2 / +64.3  setup 2, hold 3
``wb_*``   in  380  -40   3064.8 -22.5  +6629.0 / +29.9  +6624.8 / +34.3  +6632.6 / +26.5  +6629.6 / +29.6  setup 1, hold 2
``lg_*``   in  270  5     240.4  7.5    +9521.6 / +85.5  +9573.1 / +66.6  +9577.5 / +55.7  +9594.3 / +55.5  setup 0, hold 3
``lg_*``   out 300  5     219.8  6.9    +9482.7 / +39.5  +9502.6 / +52.0  +9474.2 / +57.8  +9464.1 / +53.0  setup 3, hold 0
``ak_*``   in  200  0     206.7  2.5    +9354.1 / +63.7  +9327.0 / +78.0  +9347.4 / +60.6  +9368.3 / +58.6  setup 1, hold 3
``trk_*``  in  480  40    495.8  19.2   +9360.0 / +51.6  +9507.8 / +33.0  +9526.5 / +36.4  +9344.8 / +68.5  setup 3, hold 1
``trk_*``  out 510  -5    440.4  -1.9   +9355.9 / +92.6  +9587.4 / +37.4  +9376.9 / +68.2  +9352.2 / +178.9 setup 3, hold 1
``cfg_*``  in  540  30    508.4  34.7   +9345.2 / +144.2 +9365.2 / +68.1  +9374.3 / +62.1  +9314.1 / +122.9 setup 3, hold 2
``sts_*``  out 400  -5    401.7  5.7    +9365.6 / +168.8 +9583.6 / +56.0  +9383.4 / +75.2  +9363.3 / +162.8 setup 3, hold 1
``bist_*`` in  460  35    380.5  61.0   +9368.3 / +162.7 +9483.7 / +96.6  +9482.8 / +104.5 +9372.2 / +173.4 setup 0, hold 1
``bist_*`` out 420  20    373.8  18.1   +9382.4 / +184.0 +9517.7 / +83.0  +9352.5 / +170.1 +9372.3 / +214.2 setup 2, hold 1
``rst_n``  in  460  10    340.2  14.1   +9493.2 / +83.3  +9542.7 / +61.5  +9569.2 / +47.7  +9411.2 / +136.2 setup 3, hold 2
``scan_*`` in  400  0     4148.3 38.1   +4133.5 / +71.7  +4416.7 / +160.6 +4028.1 / +216.9 +3971.0 / +353.1 setup 3, hold 0
``scan_*`` out 400  0     4616.7 83.3   +6510.3 / +138.6 +6017.5 / +239.9 +5568.7 / +467.4 +5162.2 / +613.6 setup 3, hold 0
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
