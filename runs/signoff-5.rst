signoff-5: the record renewed
=============================

``signoff run signoff/saft.toml --record -j 8`` judged the layout of
signoff-4 (commit 736c19c) again, unchanged, and wrote its figures to
``runs/signoff.csv`` in place of those of signoff-3. It took 9 min 21 s and
ended::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  ============
Recorded figure             signoff-3     signoff-5
==========================  ============  ============
cell area                   550,288 um2   536,857 um2
wire length                 2.394 m       2.324 m
setup slack                 +0.550 ns     +0.311 ns
hold slack                  +0.104 ns     +0.099 ns
power                       120.5 mW      120.3 mW
==========================  ============  ============

The other thirteen figures are unchanged. Why setup and hold slack fell is
given in signoff-4.
