.. ----------------------------------------------------------------------------
.. 014-top-signoff.rst: the top's first whole sign-off run
.. ----------------------------------------------------------------------------

=====================================
Run 14: top sign-off
=====================================

The top of run 13 (the layout built at commit 6c67dfd, on
the signed slice of run 12) was judged by one whole sign-off run,
``signoff run signoff/plog.toml --record -j 8``, in about 2 hours 52
minutes. A first start stopped at the structure check on 341 constant
outputs and two unread inputs; those are listed with their reasons under
``[[allow]]`` (commit 2cd943e) and the run was started again. The
verdict is ``SIGNOFF FAIL plog (not signed off): 25 passed; failed:
crossings, ir, slack, electrical``. The run wrote its figures to
``runs/signoff.csv``.

============== ========== ======== ==============================================
Check          Result     Time     Note
============== ========== ======== ==============================================
lock           pass       0 s
size           pass       67 s     36,199 synthesized cells, slices not counted
structure      pass       70 s     341 constant outputs listed
design         pass       97 s
equiv          pass       111 s    compared with ``scan_en`` at 0
bench          pass       137 s
coverage       pass       184 s    lines 99.9%, branches 99.7%
rtl            pass       247 s
gatesim        pass       276 s
placement      pass       389 s
mutants        pass       1,018 s  27 of 30, 17 of 20 control
power          pass       1,149 s  572.7 mW, each slice at its own 132.8 mW
grid           pass       2,418 s
crossings      fail       2,859 s  unlisted: scan_in into the slices, APB reset
parasitics     pass       3,043 s
electrical     fail       3,044 s  72 scan outputs meet their gates unbuffered
slack          fail       3,045 s  setup -46.3 ps, hold -8.2 ps
corners        pass       3,045 s
drc            pass       5,111 s  deck run on 602 of 3,008 windows
macros         pass       7,327 s
ir             fail       7,607 s  5.8% VDD, 6.3% VSS (limit 1%)
exceptions     pass       9,434 s
clocks         pass       9,434 s  latency 609 ps, skew 26.3 ps
constrained    pass       9,434 s
sdc            pass       9,439 s
lvs            pass       9,771 s
routing        pass       10,305 s
levels         pass                the slice's own run 12 passed
goals          pass
============== ========== ======== ==============================================

The failing items are these lines of the report::

    fail setup/func/SS: -0.046291 ns (at least 0), st2_line[21] to
      u_slice2/st_line[21]; 729 of 22590 endpoints miss, by 12.46 ns in all
    fail hold/shift/FF: -0.008186 ns (at least 0), st3_valid to
      u_slice3/st_valid; 45 of 32617 endpoints miss
    fail port_buffers: 72 ports meet logic with no buffer or pad between:
      scan_out[0], scan_out[10] ...
    fail drop/VDD: 5.7756 % (at most 1), 40.4 mV at u_slice0 (114.021, 199.8)
    fail drop/VSS: 6.3417 % (at most 1), 44.4 mV at u_slice2 (584.901, 199.8)

Electrical and crossings were mended in commit 93f51d9 (a kept buffer
between each scan output gate and its port, and two ``[[crossing]]``
entries with their reasons), and run 15 judges those checks on the rebuilt
top. Slack and IR drop stay open and are listed in ``signoff/pending``. The
store channel's setup and hold are the timing cause of run 13. The IR drop
is read inside the slices' outline, so the top grid's joints to the slices'
M6 supply pins are the first place to look; that was not traced in this
run. Power and IR drop rest on the register files' typical-only views and
are estimates.
