.. ----------------------------------------------------------------------------
.. port_budgets.rst: slice budgets and flat slack, written by make budget-table
.. ----------------------------------------------------------------------------

This table is written by ``make budget-table`` (``scripts/budget_table.py``)
from the slice's interface constraints and the flat timing reports of
``make flat-timing``, on layouts built from commit 5aedc1d. It is not edited by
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
``st_*``   in  410  -40   399.2  -16.2  +47.8 / +29.2   +43.1 / +34.0  +44.2 / +32.9   +42.4 / +34.8   setup 3, hold 0
``st_*``   out 410  -10   393.0  -10.6  +119.3 / +81.0  +103.4 / +61.9 +104.4 / +50.0  +106.5 / +48.2  setup 1, hold 3
``rl_*``   out 380  -10   377.9  -7.3   +105.9 / +81.8  +87.0 / +67.1  +68.0 / +59.3   +70.1 / +57.6   setup 2, hold 3
``wb_*``   in  380  -40   369.4  -17.7  +32.5 / +46.2   +27.8 / +51.0  +28.9 / +49.8   +27.1 / +51.8   setup 3, hold 0
``lg_*``   in  270  5     206.3  8.0    +314.8 / +68.3  +277.2 / +86.0 +313.0 / +67.9  +318.9 / +65.1  setup 1, hold 3
``lg_*``   out 300  5     245.5  13.2   +200.2 / +55.9  +206.3 / +59.4 +247.8 / +62.7  +232.1 / +51.9  setup 0, hold 3
``ak_*``   in  200  0     210.2  6.3    +63.9 / +66.8   +76.0 / +71.8  +88.7 / +61.9   +100.1 / +60.4  setup 0, hold 3
``trk_*``  in  480  40    477.9  10.4   +118.2 / +33.2  +234.0 / +35.7 +227.1 / +42.0  +86.5 / +48.8   setup 3, hold 0
``trk_*``  out 510  -5    423.4  7.9    +137.5 / +86.3  +346.6 / +37.6 +188.4 / +41.0  +156.1 / +143.9 setup 0, hold 1
``cfg_*``  in  540  30    496.4  35.9   +100.2 / +141.4 +140.3 / +80.7 +171.7 / +56.1  +72.4 / +129.8  setup 3, hold 2
``sts_*``  out 400  -5    353.9  4.1    +155.2 / +113.6 +276.1 / +54.2 +195.7 / +74.2  +111.7 / +153.5 setup 3, hold 1
``bist_*`` in  460  35    398.5  53.3   +130.2 / +147.4 +283.1 / +67.3 +238.0 / +93.6  +132.2 / +156.7 setup 0, hold 1
``bist_*`` out 420  20    402.1  27.8   +111.9 / +191.1 +188.4 / +84.6 +155.2 / +137.3 +63.2 / +196.8  setup 3, hold 1
``rst_n``  in  460  10    327.2  4.4    +346.6 / +48.0  +290.9 / +71.0 +330.1 / +55.5  +153.5 / +127.5 setup 3, hold 0
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode mbist
----------

The budgets and flat slacks in mode ``mbist`` are listed in this table.

========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
Group      Dir Late Early Use SS Use FF Slice 0         Slice 1        Slice 2         Slice 3         Binds
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============
``st_*``   in  410  -40   399.2  -16.2  +47.8 / +29.2   +43.1 / +34.0  +44.2 / +32.9   +42.4 / +34.8   setup 3, hold 0
``st_*``   out 410  -10   393.0  -10.6  +119.3 / +81.0  +103.4 / +61.9 +104.4 / +50.0  +106.5 / +48.2  setup 1, hold 3
``rl_*``   out 380  -10   377.9  -7.3   +105.9 / +81.8  +87.0 / +67.1  +68.0 / +59.3   +70.1 / +57.6   setup 2, hold 3
``wb_*``   in  380  -40   369.4  -17.7  +32.5 / +46.2   +27.8 / +51.0  +28.9 / +49.8   +27.1 / +51.8   setup 3, hold 0
``lg_*``   in  270  5     206.3  8.0    +314.8 / +68.3  +277.2 / +86.0 +313.0 / +67.9  +318.9 / +65.1  setup 1, hold 3
``lg_*``   out 300  5     245.5  13.2   +200.2 / +55.9  +206.3 / +59.4 +247.8 / +62.7  +232.1 / +51.9  setup 0, hold 3
``ak_*``   in  200  0     210.2  6.3    +63.9 / +66.8   +76.0 / +71.8  +88.7 / +61.9   +100.1 / +60.4  setup 0, hold 3
``trk_*``  in  480  40    477.9  10.4   +118.2 / +33.2  +234.0 / +35.7 +227.1 / +42.0  +86.5 / +48.8   setup 3, hold 0
``trk_*``  out 510  -5    423.4  7.9    +137.5 / +86.3  +346.6 / +37.6 +188.4 / +41.0  +156.1 / +143.9 setup 0, hold 1
``cfg_*``  in  540  30    496.4  35.9   +100.2 / +141.4 +140.3 / +80.7 +171.7 / +56.1  +72.4 / +129.8  setup 3, hold 2
``sts_*``  out 400  -5    353.9  4.1    +155.2 / +113.6 +276.1 / +54.2 +195.7 / +74.2  +111.7 / +153.5 setup 3, hold 1
``bist_*`` in  460  35    398.5  53.3   +130.2 / +147.2 +283.1 / +67.1 +238.0 / +93.4  +132.2 / +156.5 setup 0, hold 1
``bist_*`` out 420  20    402.1  27.8   +111.9 / +191.1 +188.4 / +84.6 +155.2 / +137.3 +63.2 / +196.8  setup 3, hold 1
``rst_n``  in  460  10    327.2  4.4    +346.6 / +48.0  +290.9 / +71.0 +330.1 / +55.5  +153.5 / +127.5 setup 3, hold 0
``scan_*`` in  400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
``scan_*`` out 400  0     --     --     -- / --         -- / --        -- / --         -- / --         no path
========== === ==== ===== ====== ====== =============== ============== =============== =============== ===============

Mode shift
----------

The budgets and flat slacks in mode ``shift`` are listed in this table.

========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
Group      Dir Late Early Use SS Use FF Slice 0          Slice 1          Slice 2          Slice 3          Binds
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
``st_*``   in  410  -40   3074.2 -22.3  +6632.3 / +22.9  +6627.7 / +27.7  +6628.8 / +26.6  +6626.9 / +28.5  setup 3, hold 0
``st_*``   out 410  -10   3059.2 -3.3   +6713.5 / +84.1  +6697.6 / +69.4  +6698.6 / +57.5  +6700.7 / +55.8  setup 1, hold 3
``rl_*``   out 380  -10   3074.0 0.0    +6670.1 / +89.3  +6651.2 / +74.6  +6632.3 / +66.8  +6634.3 / +65.1  setup 2, hold 3
``wb_*``   in  380  -40   3074.4 -23.8  +6587.1 / +39.9  +6582.3 / +44.7  +6583.5 / +43.6  +6581.7 / +45.5  setup 3, hold 0
``lg_*``   in  270  5     205.9  8.2    +9574.8 / +68.3  +9537.2 / +86.0  +9573.0 / +67.9  +9578.9 / +65.1  setup 1, hold 3
``lg_*``   out 300  5     245.9  13.0   +9460.2 / +55.9  +9466.3 / +59.4  +9507.8 / +62.7  +9492.1 / +51.9  setup 0, hold 3
``ak_*``   in  200  0     209.8  6.5    +9323.9 / +66.8  +9336.0 / +71.8  +9348.7 / +61.9  +9360.1 / +60.4  setup 0, hold 3
``trk_*``  in  480  40    477.5  10.6   +9378.2 / +33.2  +9494.0 / +35.7  +9487.1 / +42.0  +9346.5 / +48.8  setup 3, hold 0
``trk_*``  out 510  -5    423.8  7.7    +9397.5 / +86.3  +9606.6 / +37.6  +9448.4 / +41.0  +9416.1 / +143.9 setup 0, hold 1
``cfg_*``  in  540  30    496.0  36.1   +9360.2 / +141.4 +9400.3 / +80.7  +9431.7 / +56.1  +9332.4 / +129.8 setup 3, hold 2
``sts_*``  out 400  -5    354.3  3.9    +9415.2 / +113.6 +9536.1 / +54.2  +9455.7 / +74.2  +9371.7 / +153.5 setup 3, hold 1
``bist_*`` in  460  35    398.1  53.5   +9390.2 / +147.2 +9543.1 / +67.1  +9498.0 / +93.4  +9392.1 / +156.5 setup 0, hold 1
``bist_*`` out 420  20    402.5  27.6   +9371.9 / +191.1 +9448.4 / +84.6  +9415.2 / +137.3 +9323.2 / +196.8 setup 3, hold 1
``rst_n``  in  460  10    326.8  4.6    +9606.6 / +48.0  +9550.9 / +71.0  +9590.1 / +55.5  +9413.5 / +127.5 setup 3, hold 0
``scan_*`` in  400  0     4319.4 34.2   +3959.6 / +63.5  +3950.5 / +156.5 +4024.3 / +225.1 +3844.2 / +307.6 setup 3, hold 0
``scan_*`` out 400  0     4544.7 84.0   +6536.4 / +119.3 +6295.3 / +210.7 +5687.7 / +409.6 +5199.1 / +622.1 setup 3, hold 0
========== === ==== ===== ====== ====== ================ ================ ================ ================ ===============
