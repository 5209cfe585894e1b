.. ----------------------------------------------------------------------------
.. port_budgets.rst: slice budgets and flat slack, written by make budget-table
.. ----------------------------------------------------------------------------

This table is written by ``make budget-table`` (``scripts/budget_table.py``)
from the slice's interface constraints and the flat timing reports of
``make flat-timing``, on layouts built from commit 3cf15e9. It is not edited by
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
``st_*``   in  400  -45   399.0  -19.0  +38.2 / +32.9   +41.0 / +32.9  +40.1 / +33.0   +37.4 / +34.2   setup 3, hold 0
``st_*``   out 410  -10   409.8  -4.7   +129.0 / +69.9  +111.8 / +59.8 +99.6 / +48.9   +102.7 / +46.4  setup 2, hold 3
``rl_*``   out 380  -10   367.4  -4.9   +116.9 / +65.7  +99.7 / +55.5  +87.5 / +44.7   +90.7 / +42.1   setup 2, hold 3
``wb_*``   in  380  -40   368.6  -15.0  +44.2 / +34.5   +47.0 / +32.7  +46.1 / +32.9   +43.4 / +32.9   setup 3, hold 1
``lg_*``   in  270  5     247.0  2.7    +216.9 / +101.6 +231.0 / +92.3 +301.9 / +63.7  +278.0 / +73.3  setup 0, hold 2
``lg_*``   out 300  5     302.5  19.2   +108.2 / +56.8  +264.5 / +60.2 +261.8 / +66.3  +167.7 / +57.0  setup 0, hold 0
``ak_*``   in  200  0     213.2  5.5    +67.3 / +58.9   +54.2 / +58.3  +83.7 / +54.0   +86.2 / +54.4   setup 1, hold 2
``trk_*``  in  480  40    498.5  15.5   +106.7 / +42.8  +213.3 / +33.4 +203.2 / +33.3  +87.9 / +102.9  setup 3, hold 2
``trk_*``  out 510  -5    441.4  14.0   +134.5 / +80.4  +392.2 / +39.6 +140.2 / +79.7  +120.8 / +164.6 setup 3, hold 1
``cfg_*``  in  540  30    473.1  55.0   +101.3 / +145.7 +124.8 / +77.5 +103.1 / +69.5  +82.2 / +137.7  setup 3, hold 2
``sts_*``  out 400  -5    405.5  13.7   +119.4 / +135.7 +277.8 / +73.5 +148.7 / +69.1  +107.9 / +180.7 setup 3, hold 2
``bist_*`` in  460  35    395.0  72.9   +111.3 / +140.5 +209.6 / +85.5 +210.8 / +89.1  +153.0 / +126.0 setup 0, hold 1
``bist_*`` out 420  20    382.0  27.8   +95.6 / +202.6  +173.0 / +74.6 +129.6 / +181.9 +127.2 / +208.2 setup 0, hold 1
``rst_n``  in  460  10    399.8  7.2    +352.1 / +47.2  +300.2 / +66.0 +326.8 / +55.8  +124.6 / +168.5 setup 3, hold 0
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode mbist
----------

The budgets and flat slacks in mode ``mbist`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  400  -45   399.0  -19.0  +38.2 / +32.9   +41.0 / +32.9  +40.1 / +33.0   +37.4 / +34.2   setup 3, hold 0
``st_*``   out 410  -10   409.8  -4.7   +129.0 / +69.9  +111.8 / +59.8 +99.6 / +48.9   +102.7 / +46.4  setup 2, hold 3
``rl_*``   out 380  -10   367.4  -4.9   +116.9 / +65.7  +99.7 / +55.5  +87.5 / +44.7   +90.7 / +42.1   setup 2, hold 3
``wb_*``   in  380  -40   368.6  -15.0  +44.2 / +34.5   +47.0 / +32.7  +46.1 / +32.9   +43.4 / +32.9   setup 3, hold 1
``lg_*``   in  270  5     247.0  2.7    +216.9 / +101.6 +231.0 / +92.3 +301.9 / +63.7  +278.0 / +73.3  setup 0, hold 2
``lg_*``   out 300  5     302.5  19.2   +108.2 / +56.8  +264.5 / +60.2 +261.8 / +66.3  +167.7 / +57.0  setup 0, hold 0
``ak_*``   in  200  0     213.2  5.5    +67.3 / +58.9   +54.2 / +58.3  +83.7 / +54.0   +86.2 / +54.4   setup 1, hold 2
``trk_*``  in  480  40    498.5  15.5   +106.7 / +42.8  +213.3 / +33.4 +203.2 / +33.3  +87.9 / +102.9  setup 3, hold 2
``trk_*``  out 510  -5    441.4  14.0   +134.5 / +80.4  +392.2 / +39.6 +140.2 / +79.7  +120.8 / +164.6 setup 3, hold 1
``cfg_*``  in  540  30    473.1  55.0   +101.3 / +145.7 +124.8 / +77.5 +103.1 / +69.5  +82.2 / +137.7  setup 3, hold 2
``sts_*``  out 400  -5    405.5  13.7   +119.4 / +135.7 +277.8 / +73.5 +148.7 / +69.1  +107.9 / +180.7 setup 3, hold 2
``bist_*`` in  460  35    395.0  72.9   +111.0 / +140.5 +209.2 / +85.5 +210.5 / +89.1  +152.7 / +126.0 setup 0, hold 1
``bist_*`` out 420  20    382.0  27.8   +95.6 / +202.6  +173.0 / +74.6 +129.6 / +181.9 +127.2 / +208.2 setup 0, hold 1
``rst_n``  in  460  10    399.8  7.2    +352.1 / +47.2  +300.2 / +66.0 +326.8 / +55.8  +124.6 / +168.5 setup 3, hold 0
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode shift
----------

The budgets and flat slacks in mode ``shift`` are listed in this table.

========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
Group      Dir Late Early Use SS Use FF Slice 0          Slice 1          Slice 2          Slice 3          Binds
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
``st_*``   in  400  -45   3068.6 -19.6  +6628.2 / +32.1  +6631.0 / +32.1  +6630.1 / +32.2  +6627.4 / +33.4  setup 3, hold 0
``st_*``   out 410  -10   3080.1 -3.8   +6719.0 / +71.0  +6701.8 / +60.9  +6689.6 / +50.0  +6692.7 / +47.5  setup 2, hold 3
``rl_*``   out 380  -10   3067.8 -4.0   +6676.9 / +66.7  +6659.7 / +56.6  +6647.5 / +45.7  +6650.7 / +43.2  setup 2, hold 3
``wb_*``   in  380  -40   3068.3 -15.7  +6604.2 / +33.7  +6607.0 / +31.9  +6606.1 / +32.1  +6603.4 / +32.1  setup 3, hold 1
``lg_*``   in  270  5     246.6  2.8    +9476.9 / +101.6 +9491.0 / +92.3  +9561.9 / +63.7  +9538.0 / +73.3  setup 0, hold 2
``lg_*``   out 300  5     302.8  19.1   +9368.2 / +56.8  +9524.5 / +60.2  +9521.8 / +66.3  +9427.7 / +57.0  setup 0, hold 0
``ak_*``   in  200  0     212.8  5.6    +9327.3 / +58.9  +9314.2 / +58.3  +9343.7 / +54.0  +9346.2 / +54.4  setup 1, hold 2
``trk_*``  in  480  40    498.2  15.6   +9366.7 / +42.8  +9473.3 / +33.4  +9463.2 / +33.3  +9347.9 / +102.9 setup 3, hold 2
``trk_*``  out 510  -5    441.8  13.9   +9394.5 / +80.4  +9652.2 / +39.6  +9400.2 / +79.7  +9380.8 / +164.6 setup 3, hold 1
``cfg_*``  in  540  30    472.7  55.1   +9361.3 / +145.7 +9384.8 / +77.5  +9363.1 / +69.5  +9342.2 / +137.7 setup 3, hold 2
``sts_*``  out 400  -5    405.9  13.6   +9379.4 / +135.7 +9537.8 / +73.5  +9408.7 / +69.1  +9367.9 / +180.7 setup 3, hold 2
``bist_*`` in  460  35    394.6  73.0   +9371.0 / +140.5 +9469.2 / +85.5  +9470.5 / +89.1  +9412.7 / +126.0 setup 0, hold 1
``bist_*`` out 420  20    382.4  27.6   +9355.6 / +202.6 +9433.0 / +74.6  +9389.6 / +181.9 +9387.2 / +208.2 setup 0, hold 1
``rst_n``  in  460  10    399.4  7.3    +9612.1 / +47.2  +9560.2 / +66.0  +9586.8 / +55.8  +9384.6 / +168.5 setup 3, hold 0
``scan_*`` in  400  0     4439.1 41.5   +4795.8 / +77.9  +4262.6 / +152.8 +4043.3 / +222.6 +3773.1 / +337.4 setup 3, hold 0
``scan_*`` out 400  0     4525.4 80.8   +6538.3 / +126.5 +6129.1 / +218.4 +5522.8 / +483.2 +5229.4 / +586.4 setup 3, hold 0
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
