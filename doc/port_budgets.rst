.. ----------------------------------------------------------------------------
.. port_budgets.rst: slice budgets and flat slack, written by make budget-table
.. ----------------------------------------------------------------------------

This table is written by ``make budget-table`` (``scripts/budget_table.py``)
from the slice's interface constraints and the flat timing reports of
``make flat-timing``, on layouts built from commit c4e3506. It is not edited by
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
``st_*``   in  400  -45   404.3  -21.8  +29.6 / +31.2   +25.4 / +35.6  +33.2 / +27.8   +30.3 / +30.9   setup 1, hold 2
``st_*``   out 410  -10   405.6  -2.0   +132.3 / +86.1  +122.4 / +58.9 +100.5 / +56.1  +103.8 / +53.4  setup 2, hold 3
``rl_*``   out 380  -10   378.0  -1.4   +125.2 / +83.0  +101.6 / +69.1 +79.7 / +66.2   +84.5 / +63.5   setup 2, hold 3
``wb_*``   in  380  -40   374.1  -22.1  +60.2 / +30.4   +56.0 / +34.8  +63.8 / +27.0   +60.8 / +30.1   setup 1, hold 2
``lg_*``   in  270  5     240.3  7.3    +262.3 / +85.2  +313.4 / +66.5 +317.9 / +55.6  +334.5 / +55.4  setup 0, hold 3
``lg_*``   out 300  5     218.9  7.2    +222.8 / +39.6  +242.7 / +52.1 +214.2 / +57.8  +204.6 / +53.0  setup 3, hold 0
``ak_*``   in  200  0     207.0  2.2    +95.0 / +63.5   +67.3 / +77.5  +88.1 / +60.4   +108.4 / +58.5  setup 1, hold 3
``trk_*``  in  480  40    493.9  18.9   +100.0 / +51.1  +248.3 / +32.9 +266.9 / +36.1  +87.2 / +68.2   setup 3, hold 1
``trk_*``  out 510  -5    436.6  -1.7   +97.7 / +92.7   +327.6 / +37.5 +120.3 / +68.1  +95.5 / +178.8  setup 3, hold 1
``cfg_*``  in  540  30    505.2  34.4   +87.3 / +144.0  +107.9 / +68.0 +116.6 / +62.0  +58.1 / +122.8  setup 3, hold 2
``sts_*``  out 400  -5    397.4  5.9    +109.5 / +168.5 +324.1 / +56.1 +124.5 / +75.2  +105.3 / +162.3 setup 3, hold 1
``bist_*`` in  460  35    381.0  60.7   +108.4 / +162.6 +223.8 / +96.5 +223.0 / +104.4 +112.3 / +173.4 setup 0, hold 1
``bist_*`` out 420  20    373.5  18.3   +123.4 / +184.1 +258.0 / +83.0 +92.5 / +169.8  +112.8 / +214.1 setup 2, hold 1
``rst_n``  in  460  10    339.9  13.6   +234.5 / +82.7  +282.8 / +61.4 +309.6 / +47.4  +152.2 / +135.7 setup 3, hold 2
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode mbist
----------

The budgets and flat slacks in mode ``mbist`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  400  -45   404.3  -21.8  +29.6 / +31.2   +25.4 / +35.6  +33.2 / +27.8   +30.3 / +30.9   setup 1, hold 2
``st_*``   out 410  -10   405.6  -2.0   +132.3 / +86.1  +122.4 / +58.9 +100.5 / +56.1  +103.8 / +53.4  setup 2, hold 3
``rl_*``   out 380  -10   378.0  -1.4   +125.2 / +83.0  +101.6 / +69.1 +79.7 / +66.2   +84.5 / +63.5   setup 2, hold 3
``wb_*``   in  380  -40   374.1  -22.1  +60.2 / +30.4   +56.0 / +34.8  +63.8 / +27.0   +60.8 / +30.1   setup 1, hold 2
``lg_*``   in  270  5     240.3  7.3    +262.3 / +85.2  +313.4 / +66.5 +317.9 / +55.6  +334.5 / +55.4  setup 0, hold 3
``lg_*``   out 300  5     218.9  7.2    +222.8 / +39.6  +242.7 / +52.1 +214.2 / +57.8  +204.6 / +53.0  setup 3, hold 0
``ak_*``   in  200  0     207.0  2.2    +95.0 / +63.5   +67.3 / +77.5  +88.1 / +60.4   +108.4 / +58.5  setup 1, hold 3
``trk_*``  in  480  40    493.9  18.9   +100.0 / +51.1  +248.3 / +32.9 +266.9 / +36.1  +87.2 / +68.2   setup 3, hold 1
``trk_*``  out 510  -5    436.6  -1.7   +97.7 / +92.7   +327.6 / +37.5 +120.3 / +68.1  +95.5 / +178.8  setup 3, hold 1
``cfg_*``  in  540  30    505.2  34.4   +87.3 / +144.0  +107.9 / +68.0 +116.6 / +62.0  +58.1 / +122.8  setup 3, hold 2
``sts_*``  out 400  -5    397.4  5.9    +109.5 / +168.5 +324.1 / +56.1 +124.5 / +75.2  +105.3 / +162.3 setup 3, hold 1
``bist_*`` in  460  35    381.0  60.7   +108.4 / +162.6 +223.8 / +96.5 +222.9 / +104.4 +112.3 / +173.4 setup 0, hold 1
``bist_*`` out 420  20    373.5  18.3   +123.4 / +184.1 +258.0 / +83.0 +92.5 / +169.8  +112.8 / +214.1 setup 2, hold 1
``rst_n``  in  460  10    339.9  13.6   +234.5 / +82.7  +282.8 / +61.4 +309.6 / +47.4  +152.2 / +135.7 setup 3, hold 2
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode shift
----------

The budgets and flat slacks in mode ``shift`` are listed in this table.

========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
Group      Dir Late Early Use SS Use FF Slice 0          Slice 1          Slice 2          Slice 3          Binds
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
``st_*``   in  400  -45   3065.0 -22.2  +6628.3 / +30.7  +6624.2 / +35.0  +6631.9 / +27.3  +6629.1 / +30.4  setup 1, hold 2
``st_*``   out 410  -10   3083.4 -1.4   +6720.8 / +86.8  +6705.0 / +59.7  +6683.1 / +56.8  +6686.5 / +54.1  setup 2, hold 3
``rl_*``   out 380  -10   3085.8 -0.9   +6673.3 / +83.7  +6654.3 / +69.8  +6632.4 / +67.0  +6637.2 / +64.3  setup 2, hold 3
``wb_*``   in  380  -40   3064.8 -22.5  +6628.9 / +29.9  +6624.8 / +34.3  +6632.6 / +26.5  +6629.6 / +29.6  setup 1, hold 2
``lg_*``   in  270  5     239.8  7.4    +9522.3 / +85.2  +9573.4 / +66.5  +9577.9 / +55.6  +9594.5 / +55.4  setup 0, hold 3
``lg_*``   out 300  5     219.4  7.0    +9482.8 / +39.6  +9502.7 / +52.1  +9474.2 / +57.8  +9464.6 / +53.0  setup 3, hold 0
``ak_*``   in  200  0     206.5  2.4    +9355.0 / +63.5  +9327.3 / +77.5  +9348.1 / +60.4  +9368.4 / +58.5  setup 1, hold 3
``trk_*``  in  480  40    493.4  19.1   +9360.0 / +51.1  +9508.3 / +32.9  +9526.9 / +36.1  +9347.2 / +68.2  setup 3, hold 1
``trk_*``  out 510  -5    437.1  -1.9   +9357.8 / +92.7  +9587.6 / +37.5  +9380.3 / +68.1  +9355.5 / +178.8 setup 3, hold 1
``cfg_*``  in  540  30    504.7  34.6   +9347.3 / +144.0 +9367.9 / +68.0  +9376.6 / +62.0  +9318.1 / +122.8 setup 3, hold 2
``sts_*``  out 400  -5    397.9  5.7    +9369.5 / +168.5 +9584.1 / +56.1  +9384.5 / +75.2  +9365.3 / +162.3 setup 3, hold 1
``bist_*`` in  460  35    380.5  60.9   +9368.4 / +162.6 +9483.8 / +96.5  +9482.9 / +104.4 +9372.3 / +173.4 setup 0, hold 1
``bist_*`` out 420  20    374.0  18.1   +9383.4 / +184.1 +9518.0 / +83.0  +9352.5 / +169.8 +9372.8 / +214.1 setup 2, hold 1
``rst_n``  in  460  10    339.4  13.8   +9494.5 / +82.7  +9542.8 / +61.4  +9569.6 / +47.4  +9412.2 / +135.7 setup 3, hold 2
``scan_*`` in  400  0     4144.5 38.0   +4137.8 / +71.5  +4418.0 / +160.0 +4029.5 / +216.3 +3975.1 / +351.4 setup 3, hold 0
``scan_*`` out 400  0     4607.0 83.1   +6510.1 / +138.4 +6020.0 / +239.7 +5574.7 / +465.1 +5172.0 / +609.5 setup 3, hold 0
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
