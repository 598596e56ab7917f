release-5: release 1.3 from a clean checkout
============================================

Commit b23d26c was cloned into an empty build folder on a 15-core machine,
with the lock folder beside the clone, and built and signed off with::

    make signoff SIGNOFF_JOBS=12 PNR_THREADS=4 SYNTH_THREADS=4

The whole command took 2,625 s: synthesis and the layout about 11 minutes,
the views and the clock report, the 80 MHz sign-off in 1,008 s, the
project's twelve steps, and the 100 MHz sign-off in 966 s. The largest process took
8.0 GB. The layout came out as in run signoff-10: the final DEF, the netlist
and the Liberty models are equal byte for byte to that run's, the final GDS
differs only in the time stamps of its library and structure headers (416
records of 8,756,211), and the clock report and the project's figures are the
same. Both configurations passed,
with the lock and record checks applied this time::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults

The record check compared 21 figures of ``saft`` and 20 of ``saft_100mhz``
with ``runs/signoff.csv`` and passed. ``make signoff`` ended::

    saft signoff: passed in 1008 s
    saft utilization-placed: passed in 1 s
    saft utilization-routed: passed in 8 s
    saft hold-buffers: passed in 0 s
    saft figures: passed in 46 s
    saft abstract-check: passed in 3 s
    saft abstract-view-check: passed in 1 s
    saft cells-final: passed in 4 s
    saft xcheck: passed in 2 s
    saft scan-shift: passed in 2 s
    saft nrx5: passed in 1 s
    saft gates: passed in 2 s
    saft: 12 passed, 0 failed
    saft_100mhz signoff: passed in 966 s
    13 passed, 0 failed

``make views`` ran as a prerequisite, and every view check passed, among
them the wrappers of the three timing models (336 checks each, the four
reset-bound waivers of the integration notes) and the func and shift SDCs of
both grades. The ``figures`` step, which failed in run signoff-10 on its own
rule, passed with the corrected rule.

``signoff run signoff/saft.toml --release -j 12`` and then the same for
``signoff/saft_100mhz.toml`` ran in the same checkout, one after the other,
each with its own output folder, in 919 s and 970 s::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults

At ``--release`` nothing may be open and only the design's own bench counts
towards coverage and mutants. The mutants (29 of 30, 20 of 20 control) and
coverage (100% of lines, 99.7% of branches) come from that bench alone, so
the figures did not change.

=====================================  ============  ============
Figure (sign-off)                      80 MHz        100 MHz
=====================================  ============  ============
setup WNS at ss, func                  +2.390 ns     +0.069 ns
hold WNS (ff)                          +0.081 ns     +0.081 ns
logic power / clock power              22.06 / 6.96  27.49 / 8.70
                                       mW            mW
total power (workload at the period)   117.79 mW     129.63 mW
cell area                              536,729 um2   536,729 um2
checks passed                          31            31
=====================================  ============  ============

The project's figures of the same run: highest core_clk frequency 101.0 MHz
by the flow's timer (9.900 ns), core_clk insertion 5.130 ns at ss and
1.814 ns at ff, register skew 0.660 and 0.263 ns, port-register skew 0.222
and 0.081 ns, hold buffers 1.58% of the cell area, 46.90% placed and 50.31%
routed utilization of the free L area.

Not run here: ``.ci/run`` (run on 5400ffb from a clean clone, see the
release notes, section Release 1.3), and the commits after b23d26c, which add
records, documents and a bad input of ``make figures-test``, and change
neither the layout nor any step that ``make signoff`` runs.
