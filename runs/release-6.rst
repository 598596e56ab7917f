release-6: release 1.4 from a clean checkout
============================================

Commit 96de606 was cloned into an empty build folder on the 15-core machine,
with the lock folder beside the clone, and built and signed off with::

    make signoff SIGNOFF_JOBS=12 PNR_THREADS=4 SYNTH_THREADS=4

The whole command took 2,928 s, of which 180 s were a pause of the run
while it wrote the views, so that the release 1.3 sign-off of run rebuild-3
ended first: synthesis and the layout about 12 minutes, the views and the
clock report, the 80 MHz sign-off in 988 s, the project's 17 steps in
200 s, and the 100 MHz sign-off in 965 s. Both configurations passed, with
the lock and record checks applied::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults

The record check compared the figures of both configurations with the rows
that run signoff-11 wrote to ``runs/signoff.csv`` and passed. ``make
signoff`` ended::

    saft signoff: passed in 988 s
    saft utilization-placed: passed in 2 s
    saft utilization-routed: passed in 10 s
    saft hold-buffers: passed in 0 s
    saft figures: passed in 56 s
    saft spares: passed in 4 s
    saft spare-figures: passed in 11 s
    saft spare-figures-test: passed in 23 s
    saft abstract-check: passed in 3 s
    saft abstract-view-check: passed in 1 s
    saft cells-final: passed in 7 s
    saft equiv-final: passed in 16 s
    saft equiv-final-test: passed in 61 s
    saft xcheck: passed in 2 s
    saft scan-shift: passed in 1 s
    saft nrx5: passed in 1 s
    saft gates: passed in 2 s
    saft: 17 passed, 0 failed
    saft_100mhz signoff: passed in 965 s
    18 passed, 0 failed

The layout came out as in run signoff-11: the final DEF, the final netlist,
the hand-off netlist and the ss Liberty model are equal byte for byte to
that run's, and so are the clock report, the project's figures and the
spare tables (``doc/spare_figures.rst`` differs only in the build named in
its first paragraph and the hash of sign-off's ``report.json``, which holds
the run's own times). The layout stages repeated runs spares-3's figures
(setup +0.053 ns at 10 ns by the flow's timer, hold +0.036 ns at ff).

=====================================  ============  ============
Figure (sign-off)                      80 MHz        100 MHz
=====================================  ============  ============
setup WNS at ss, func                  +2.054 ns     +0.038 ns
hold WNS (ff)                          +0.036 ns     +0.036 ns
logic power / clock power              22.05 / 6.72  27.49 / 8.39
                                       mW            mW
static IR drop, VPWR                   1.47%         1.60%
cell area                              547,116 um2   547,116 um2
checks passed                          31            31
=====================================  ============  ============

The hand-off equivalence (step ``equiv-final``) proved the hand-off netlist
equal to the RTL in 16 s, and its bad input (step ``equiv-final-test``,
``stat_busy`` through an inverter) was found not equivalent.

``signoff run signoff/saft.toml --release -j 12`` and then the same for
``signoff/saft_100mhz.toml`` ran in the same checkout after ``make
signoff``, one after the other, each with its own output folder, in about
900 s and 940 s::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults

At ``--release`` nothing may be open and only the design's own bench counts
towards coverage and mutants; the figures did not change.

Not run here: ``.ci/run``, which passed on ed73afd (407 s, the default 8
jobs) and on 5e08e36 (433 s at ``CI_JOBS=4``) from clean clones with an
empty HOME, 18 steps each. The commits after 96de606 add the spare stage's
fence test to CI, records and documents, and change neither the layout nor
any step that ``make signoff`` runs.
