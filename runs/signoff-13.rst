signoff-13: make signoff with the derivative, at its RTL freeze
===============================================================

``make signoff SIGNOFF_JOBS=10`` ran in the working checkout at commit
f7be16b, the commit that declares the derivative's RTL freeze, with the lock
folder beside it. The build folder held the layouts of releases 1.4 and 1.5
and the derivative's first routed layout (run rx7-signoff-1), and every stage
found its content stamps unchanged, so no layout was rebuilt. Later commits
of this run's time changed documents and run records alone. The run signed
off the six-channel part as released and then the derivative in both grades.

Verdicts::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_fit_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS saft_fit_eco_100mhz: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN saft_rx7 (not signed off): 29 passed; open: electrical; not applicable: frozen,
      rebuilt, levels, faults
    SIGNOFF OPEN saft_rx7_100mhz (not signed off): 28 passed; open: slack, electrical; not
      applicable: frozen, rebuilt, levels, faults

Release 1.4's rebuild matched ``eco/base.sha256`` and release 1.5's views
matched ``eco/views.sha256``::

    build/layout/final.def: OK
    build/layout/final.v: OK
    11 of 11 views match
    saft_fit_eco eco-views-check: passed in 7 s
    saft_fit_eco eco-views-test: passed in 26 s

The six-channel figures equal releases 1.4 and 1.5's (runs signoff-11 and
signoff-12):

=========================  =========  =========  ========  =============  =============
Configuration              Setup ss   Hold ff    IR drop   Logic power    Clock power
=========================  =========  =========  ========  =============  =============
``saft``                   +2.054     +0.036     1.47%     22.055 mW      6.718 mW
``saft_100mhz``            +0.038     +0.036     1.60%     27.487 mW      8.395 mW
``saft_fit_eco``           +1.771     +0.036     1.47%     22.055 mW      6.718 mW
``saft_fit_eco_100mhz``    +0.038     +0.036     1.60%     27.487 mW      8.395 mW
=========================  =========  =========  ========  =============  =============

Every project step passed: 17 of ``saft``, 12 of ``saft_fit_eco`` (with the
two digests), and 12 of ``saft_rx7`` (utilization placed and routed, hold
buffers, spares, the cell list, equivalence of the hand-off netlist, the
four-state simulation, scan shift, the notch pin order, the cases and the
runs from random states). The derivative's open items are those of
``signoff/pending``, with run rx7-signoff-1's figures, and its record check
passed against that run's rows. ``make signoff`` ended with exit 0 after
6,770 s, 44 project steps passed and none failed. With every layout built, the
time is the six sign-off runs and their steps, which ran one after another.
