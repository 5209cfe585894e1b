.. ----------------------------------------------------------------------------
.. port_budgets.rst: slice budgets and flat slack, written by make budget-table
.. ----------------------------------------------------------------------------

This table is written by ``make budget-table`` (``scripts/budget_table.py``)
from the slice's interface constraints and the flat timing reports of
``make flat-timing``, on layouts built from commit c420d82. It is not edited by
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
``st_*``   in  400  -45   407.3  -9.0   +30.1 / +41.1   +29.1 / +42.1  +30.9 / +40.7   +28.4 / +43.4   setup 3, hold 2
``st_*``   out 410  -10   391.6  -10.3  +140.5 / +65.0  +127.8 / +53.8 +113.2 / +45.8  +116.2 / +43.5  setup 2, hold 3
``rl_*``   out 380  -10   361.7  -10.2  +123.6 / +58.4  +110.9 / +47.2 +96.4 / +39.2   +99.3 / +36.8   setup 2, hold 3
``wb_*``   in  380  -40   377.5  -9.9   +51.4 / +43.0   +50.4 / +44.0  +52.1 / +42.5   +49.6 / +45.2   setup 3, hold 2
``lg_*``   in  270  5     222.8  12.0   +285.5 / +80.0  +264.6 / +89.3 +298.3 / +70.5  +249.5 / +96.0  setup 3, hold 2
``lg_*``   out 300  5     276.0  13.7   +161.3 / +51.5  +258.6 / +53.3 +252.5 / +59.2  +131.4 / +52.0  setup 3, hold 0
``ak_*``   in  200  0     218.0  12.6   +58.5 / +63.1   +58.3 / +79.0  +68.3 / +60.0   +67.5 / +65.8   setup 1, hold 2
``trk_*``  in  480  40    506.4  14.6   +93.4 / +51.4   +225.8 / +33.1 +198.1 / +33.3  +76.4 / +96.4   setup 3, hold 1
``trk_*``  out 510  -5    461.2  8.9    +111.2 / +71.6  +343.9 / +37.7 +123.7 / +48.0  +95.3 / +150.5  setup 3, hold 1
``cfg_*``  in  540  30    506.7  31.5   +66.8 / +152.7  +109.8 / +87.8 +171.1 / +46.3  +92.7 / +142.2  setup 0, hold 2
``sts_*``  out 400  -5    391.1  3.4    +110.5 / +155.2 +322.4 / +61.2 +198.2 / +76.8  +104.7 / +156.7 setup 3, hold 1
``bist_*`` in  460  35    431.6  65.0   +87.2 / +164.2  +240.3 / +86.3 +207.0 / +105.8 +89.6 / +169.2  setup 0, hold 1
``bist_*`` out 420  20    400.3  22.1   +65.7 / +197.4  +232.8 / +76.7 +165.6 / +159.0 +99.1 / +190.3  setup 0, hold 1
``rst_n``  in  460  10    324.3  15.0   +310.8 / +59.5  +281.5 / +69.4 +286.2 / +67.2  +163.4 / +135.5 setup 3, hold 0
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode mbist
----------

The budgets and flat slacks in mode ``mbist`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  400  -45   407.3  -9.0   +30.1 / +41.1   +29.1 / +42.1  +30.9 / +40.7   +28.4 / +43.4   setup 3, hold 2
``st_*``   out 410  -10   391.6  -10.3  +140.5 / +65.0  +127.8 / +53.8 +113.2 / +45.8  +116.2 / +43.5  setup 2, hold 3
``rl_*``   out 380  -10   361.7  -10.2  +123.6 / +58.4  +110.9 / +47.2 +96.4 / +39.2   +99.3 / +36.8   setup 2, hold 3
``wb_*``   in  380  -40   377.5  -9.9   +51.4 / +43.0   +50.4 / +44.0  +52.1 / +42.5   +49.6 / +45.2   setup 3, hold 2
``lg_*``   in  270  5     222.8  12.0   +285.5 / +80.0  +264.6 / +89.3 +298.3 / +70.5  +249.5 / +96.0  setup 3, hold 2
``lg_*``   out 300  5     276.0  13.7   +161.3 / +51.5  +258.6 / +53.3 +252.5 / +59.2  +131.4 / +52.0  setup 3, hold 0
``ak_*``   in  200  0     218.0  12.6   +58.5 / +63.1   +58.3 / +79.0  +68.3 / +60.0   +67.5 / +65.8   setup 1, hold 2
``trk_*``  in  480  40    506.4  14.6   +93.4 / +51.4   +225.8 / +33.1 +198.1 / +33.3  +76.4 / +96.4   setup 3, hold 1
``trk_*``  out 510  -5    461.2  8.9    +111.2 / +71.6  +343.9 / +37.7 +123.7 / +48.0  +95.3 / +150.5  setup 3, hold 1
``cfg_*``  in  540  30    506.7  31.5   +66.8 / +152.7  +109.8 / +87.8 +171.1 / +46.3  +92.7 / +142.2  setup 0, hold 2
``sts_*``  out 400  -5    391.1  3.4    +110.5 / +155.2 +322.4 / +61.2 +198.2 / +76.8  +104.7 / +156.7 setup 3, hold 1
``bist_*`` in  460  35    431.6  65.0   +86.6 / +163.9  +239.8 / +86.0 +206.4 / +105.5 +89.0 / +169.0  setup 0, hold 1
``bist_*`` out 420  20    400.3  22.1   +65.7 / +197.4  +232.8 / +76.7 +165.6 / +159.0 +99.1 / +190.3  setup 0, hold 1
``rst_n``  in  460  10    324.3  15.0   +310.4 / +59.5  +281.1 / +69.4 +285.8 / +67.2  +163.0 / +135.5 setup 3, hold 0
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode shift
----------

The budgets and flat slacks in mode ``shift`` are listed in this table.

========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
Group      Dir Late Early Use SS Use FF Slice 0          Slice 1          Slice 2          Slice 3          Binds
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
``st_*``   in  400  -45   3076.9 -17.8  +6620.1 / +32.2  +6619.1 / +33.2  +6620.9 / +31.8  +6618.4 / +34.5  setup 3, hold 2
``st_*``   out 410  -10   3062.0 -2.3   +6730.5 / +75.3  +6717.8 / +62.0  +6703.2 / +54.0  +6706.2 / +51.6  setup 2, hold 3
``rl_*``   out 380  -10   3062.0 -2.2   +6683.6 / +68.6  +6670.9 / +55.3  +6656.4 / +47.3  +6659.3 / +44.9  setup 2, hold 3
``wb_*``   in  380  -40   3077.1 -18.7  +6611.4 / +34.0  +6610.4 / +35.0  +6612.1 / +33.6  +6609.6 / +36.3  setup 3, hold 2
``lg_*``   in  270  5     222.4  12.1   +9545.5 / +80.0  +9524.6 / +89.3  +9558.3 / +70.5  +9509.5 / +96.0  setup 3, hold 2
``lg_*``   out 300  5     276.4  13.6   +9421.3 / +51.5  +9518.6 / +53.3  +9512.5 / +59.2  +9391.4 / +52.0  setup 3, hold 0
``ak_*``   in  200  0     217.6  12.7   +9318.5 / +63.1  +9318.3 / +79.0  +9328.3 / +60.0  +9327.5 / +65.8  setup 1, hold 2
``trk_*``  in  480  40    506.0  14.7   +9353.4 / +51.4  +9485.8 / +33.1  +9458.1 / +33.3  +9336.4 / +96.4  setup 3, hold 1
``trk_*``  out 510  -5    461.6  8.8    +9371.2 / +71.6  +9603.9 / +37.7  +9383.7 / +48.0  +9355.3 / +150.5 setup 3, hold 1
``cfg_*``  in  540  30    506.3  31.6   +9326.8 / +152.7 +9369.8 / +87.8  +9431.1 / +46.3  +9352.7 / +142.2 setup 0, hold 2
``sts_*``  out 400  -5    391.5  3.3    +9370.5 / +155.2 +9582.4 / +61.2  +9458.2 / +76.8  +9364.7 / +156.7 setup 3, hold 1
``bist_*`` in  460  35    431.2  65.1   +9346.6 / +163.9 +9499.8 / +86.0  +9466.4 / +105.5 +9349.0 / +169.0 setup 0, hold 1
``bist_*`` out 420  20    400.7  22.0   +9325.7 / +197.4 +9492.8 / +76.7  +9425.6 / +159.0 +9359.1 / +190.3 setup 0, hold 1
``rst_n``  in  460  10    323.9  15.1   +9570.4 / +59.5  +9541.1 / +69.4  +9545.8 / +67.2  +9423.0 / +135.5 setup 3, hold 0
``scan_*`` in  400  0     4200.2 39.7   +4823.1 / +77.2  +4336.5 / +150.1 +4101.9 / +231.6 +4040.0 / +351.9 setup 3, hold 0
``scan_*`` out 400  0     4479.8 85.8   +6562.8 / +135.1 +6214.5 / +214.7 +5612.8 / +427.7 +5266.0 / +618.7 setup 3, hold 0
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
