First full sign-off run
=======================

``signoff run signoff/qrd.toml --record`` on the routed layout of
``2026-12-20-first-route.rst`` (scripts of commit ``f107096``), in 25 minutes. The
verdict was SIGNOFF FAIL: 26 checks passed, ``ir`` and ``sdc`` failed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

Results
-------

=============  ============================  ============================
Rail         First run                     M7 straps over the SRAMs
===========  ============================  ============================
VDD          4.48%, 31.4 mV (u_in_mem0)    2.65%, 18.5 mV (u_in_mem1)
VSS          5.40%, 37.8 mV (u_out_mem0)   2.29%, 16.0 mV (u_out_mem0)
Power        91.7 mW                       91.8 mW
===========  ============================  ============================

Both rails now meet 3%, so the pending rows were removed. The whole sign-off has
not yet been repeated on this grid, and its figures (setup slack above all) will
move against ``runs/signoff.csv``, which the next whole run must record again.
