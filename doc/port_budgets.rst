.. ----------------------------------------------------------------------------
.. port_budgets.rst: slice budgets and flat slack, written by make budget-table
.. ----------------------------------------------------------------------------

This table is written by ``make budget-table`` (``scripts/budget_table.py``)
from the slice's interface constraints and the flat timing reports of
``make flat-timing``, on layouts built from commit 2e08eb1. It is not edited by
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
``st_*``   in  410  -40   410.0  -14.4  +39.7 / +32.9   +38.4 / +34.3  +36.4 / +36.4   +36.1 / +36.8   setup 3, hold 0
``st_*``   out 410  -10   390.5  -10.0  +135.9 / +72.8  +119.9 / +62.2 +110.2 / +51.3  +102.0 / +53.4  setup 3, hold 2
``rl_*``   out 380  -10   353.1  -7.3   +122.1 / +71.8  +111.0 / +61.2 +101.1 / +50.4  +101.5 / +50.1  setup 2, hold 3
``wb_*``   in  380  -40   379.6  -14.6  +41.4 / +44.7   +40.2 / +46.1  +38.1 / +48.3   +37.8 / +48.7   setup 3, hold 0
``lg_*``   in  270  5     217.2  13.3   +313.5 / +68.3  +269.9 / +83.6 +322.6 / +66.6  +320.6 / +66.9  setup 1, hold 2
``lg_*``   out 300  5     258.0  11.5   +209.6 / +48.6  +263.0 / +57.9 +248.7 / +53.6  +228.7 / +53.7  setup 0, hold 0
``ak_*``   in  200  0     202.6  9.9    +58.0 / +64.3   +45.5 / +77.1  +57.8 / +70.3   +73.0 / +68.5   setup 1, hold 0
``trk_*``  in  480  40    520.7  11.1   +81.0 / +28.6   +219.0 / +25.1 +180.9 / +25.0  +40.8 / +60.2   setup 3, hold 2
``trk_*``  out 510  -5    434.1  6.2    +160.1 / +38.3  +355.3 / +37.7 +167.8 / +50.5  +85.6 / +149.9  setup 3, hold 1
``cfg_*``  in  540  30    493.3  20.2   +82.0 / +140.9  +110.1 / +47.1 +128.1 / +45.8  +71.2 / +142.9  setup 3, hold 2
``sts_*``  out 400  -5    357.3  8.0    +124.8 / +113.2 +317.8 / +44.5 +209.2 / +43.6  +128.9 / +135.6 setup 0, hold 2
``bist_*`` in  460  35    429.7  45.4   +103.6 / +171.7 +251.5 / +82.7 +215.3 / +108.0 +69.1 / +189.6  setup 3, hold 1
``bist_*`` out 420  20    377.2  22.7   +89.0 / +172.7  +198.9 / +72.2 +109.4 / +132.5 +104.2 / +188.1 setup 0, hold 1
``rst_n``  in  460  10    353.4  5.3    +316.3 / +56.8  +327.8 / +50.0 +327.1 / +55.1  +124.5 / +156.7 setup 3, hold 1
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode mbist
----------

The budgets and flat slacks in mode ``mbist`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  410  -40   410.0  -14.4  +39.7 / +32.9   +38.4 / +34.3  +36.4 / +36.4   +36.1 / +36.8   setup 3, hold 0
``st_*``   out 410  -10   390.5  -10.0  +135.9 / +72.8  +119.9 / +62.2 +110.2 / +51.3  +102.0 / +53.4  setup 3, hold 2
``rl_*``   out 380  -10   353.1  -7.3   +122.1 / +71.8  +111.0 / +61.2 +101.1 / +50.4  +101.5 / +50.1  setup 2, hold 3
``wb_*``   in  380  -40   379.6  -14.6  +41.4 / +44.7   +40.2 / +46.1  +38.1 / +48.3   +37.8 / +48.7   setup 3, hold 0
``lg_*``   in  270  5     217.2  13.3   +313.5 / +68.3  +269.9 / +83.6 +322.6 / +66.6  +320.6 / +66.9  setup 1, hold 2
``lg_*``   out 300  5     258.0  11.5   +209.6 / +48.6  +263.0 / +57.9 +248.7 / +53.6  +228.7 / +53.7  setup 0, hold 0
``ak_*``   in  200  0     202.6  9.9    +58.0 / +64.3   +45.5 / +77.1  +57.8 / +70.3   +73.0 / +68.5   setup 1, hold 0
``trk_*``  in  480  40    520.7  11.1   +81.0 / +28.6   +219.0 / +25.1 +180.9 / +25.0  +40.8 / +60.2   setup 3, hold 2
``trk_*``  out 510  -5    434.1  6.2    +160.1 / +38.3  +355.3 / +37.7 +167.8 / +50.5  +85.6 / +149.9  setup 3, hold 1
``cfg_*``  in  540  30    493.3  20.2   +82.0 / +140.9  +110.1 / +47.1 +128.1 / +45.8  +71.2 / +142.9  setup 3, hold 2
``sts_*``  out 400  -5    357.3  8.0    +124.8 / +113.2 +317.8 / +44.5 +209.2 / +43.6  +128.9 / +135.6 setup 0, hold 2
``bist_*`` in  460  35    429.7  45.4   +103.6 / +171.7 +251.4 / +82.7 +215.1 / +108.0 +69.0 / +189.6  setup 3, hold 1
``bist_*`` out 420  20    377.2  22.7   +89.0 / +172.7  +198.9 / +72.2 +109.4 / +132.5 +104.2 / +188.1 setup 0, hold 1
``rst_n``  in  460  10    353.4  5.3    +316.3 / +56.8  +327.8 / +50.0 +327.1 / +55.1  +124.5 / +156.7 setup 3, hold 1
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode shift
----------

The budgets and flat slacks in mode ``shift`` are listed in this table.

========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
Group      Dir Late Early Use SS Use FF Slice 0          Slice 1          Slice 2          Slice 3          Binds
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
``st_*``   in  410  -40   3068.1 -19.6  +6641.2 / +27.6  +6639.9 / +29.0  +6637.9 / +31.1  +6637.6 / +31.5  setup 3, hold 0
``st_*``   out 410  -10   3071.6 -6.8   +6710.4 / +76.1  +6699.3 / +65.5  +6689.5 / +54.7  +6681.3 / +56.8  setup 3, hold 2
``rl_*``   out 380  -10   3064.1 -4.1   +6675.5 / +75.1  +6660.3 / +64.6  +6650.4 / +53.8  +6650.8 / +53.4  setup 2, hold 3
``wb_*``   in  380  -40   3067.7 -19.8  +6612.9 / +39.4  +6611.6 / +40.8  +6609.6 / +42.9  +6609.2 / +43.4  setup 3, hold 0
``lg_*``   in  270  5     216.8  13.4   +9573.5 / +68.3  +9529.9 / +83.6  +9582.6 / +66.6  +9580.6 / +66.9  setup 1, hold 2
``lg_*``   out 300  5     258.4  11.3   +9469.6 / +48.6  +9523.0 / +57.9  +9508.7 / +53.6  +9488.7 / +53.7  setup 0, hold 0
``ak_*``   in  200  0     202.1  10.1   +9318.0 / +64.3  +9305.5 / +77.1  +9317.8 / +70.3  +9333.0 / +68.5  setup 1, hold 0
``trk_*``  in  480  40    520.3  11.3   +9341.0 / +28.6  +9479.0 / +25.1  +9440.9 / +25.0  +9300.8 / +60.2  setup 3, hold 2
``trk_*``  out 510  -5    434.6  6.1    +9420.1 / +38.3  +9615.3 / +37.7  +9427.8 / +50.5  +9345.6 / +149.9 setup 3, hold 1
``cfg_*``  in  540  30    492.8  20.3   +9342.0 / +140.9 +9370.1 / +47.1  +9388.1 / +45.8  +9331.2 / +142.9 setup 3, hold 2
``sts_*``  out 400  -5    357.7  7.9    +9384.8 / +113.2 +9577.8 / +44.5  +9469.2 / +43.6  +9388.9 / +135.6 setup 0, hold 2
``bist_*`` in  460  35    429.3  45.6   +9363.6 / +171.7 +9511.4 / +82.7  +9475.1 / +108.0 +9329.0 / +189.6 setup 3, hold 1
``bist_*`` out 420  20    377.7  22.5   +9349.0 / +172.7 +9458.9 / +72.2  +9369.4 / +132.5 +9364.2 / +188.1 setup 0, hold 1
``rst_n``  in  460  10    353.0  5.4    +9576.3 / +56.8  +9587.8 / +50.0  +9587.1 / +55.1  +9384.5 / +156.7 setup 3, hold 1
``scan_*`` in  400  0     4213.0 38.0   +4210.9 / +75.9  +3895.3 / +152.6 +4120.0 / +231.9 +4155.2 / +324.6 setup 1, hold 0
``scan_*`` out 400  0     4107.6 90.6   +6502.2 / +121.5 +6180.7 / +240.9 +5763.5 / +312.9 +5626.6 / +502.8 setup 3, hold 0
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
