Runs
====

One row per run that reached a layout stage, newest last. Times in ps at SS with
ideal clocks before the clock tree; area in um2 of placed cells and macros. A
record of each run that decided something stands beside this table.

==========  ======================  ================  ======  ======  ======  ========  =====  =======  ==================================
Date        Run                     Stage reached     WNS     TNS     Hold    Overflow  DRC    Area     Record
==========  ======================  ================  ======  ======  ======  ========  =====  =======  ==================================
2026-12-19  first placement         global place      -35.8   -84.8   +20.1   n/a       n/a    11,057   ``2026-12-19-first-placement.rst``
2026-12-19  first placement         detailed place    +14.0   0.0     +35.1   n/a       n/a    11,052   ``2026-12-19-first-placement.rst``
2026-12-20  first route             clock tree        +18.2   0.0     +5.6    n/a       n/a    11,190   ``2026-12-20-first-route.rst``
2026-12-20  first route             global route      +16.4   0.0     +6.9    0         n/a    11,291   ``2026-12-20-first-route.rst``
2026-12-20  first route             detailed route    +22.3   0.0     +6.7    0         0      11,291   ``2026-12-20-first-route.rst``
2026-12-20  M7 over SRAMs           detailed route    +12.5   0.0     +2.8    0         0      n/a      ``2026-12-20-first-signoff.rst``
==========  ======================  ================  ======  ======  ======  ========  =====  =======  ==================================

Hold is the worst of SS and FF once the clock tree exists. Overflow and DRC have no
figure before global and detailed routing; the DRC count is the router's.
