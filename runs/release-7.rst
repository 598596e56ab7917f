release-7: release 1.5 from a clean checkout
============================================

Commit 44b88fb, cloned into an empty folder with an empty build folder, and
``make signoff SIGNOFF_JOBS=11`` run there on a 15-core machine in 5,252 s,
while CI ran from another clean clone of the same commit. The layout of
release 1.4 was built from the RTL, and its final DEF and netlist matched
``eco/base.sha256``::

    build/layout/final.def: OK
    build/layout/final.v: OK

The change then ran on it and every configuration gave SIGNOFF PASS, with all
29 project steps passing::

    SIGNOFF PASS saft: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS saft_fit_eco: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS saft_fit_eco_100mhz: 31 passed; not applicable: lock, levels, faults
    29 passed, 0 failed

The record check passed in each configuration against the committed
``runs/signoff.csv``. The lock check had no locked copy beside the clean
clone during the run and was not applicable. It was run afterwards in the
same checkout with the locked copy beside it: ``signoff lock`` gave LOCK
PASS (0 of 36 locked files missing or changed), and ``signoff run --release``
of both configurations of the change passed, the lock check included::

    SIGNOFF PASS saft_fit_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS saft_fit_eco_100mhz: 32 passed; not applicable: levels, faults

The release 1.5 final DEF and netlist, the change's hand-off netlist, LEF and
Liberty models are equal byte for byte to those of run signoff-12, and so
is the table file ``doc/eco_figures.rst`` below its first line; the GDS and
SPEF differ only in their date headers. The figures are signoff-12's:

====================================  ==============  ===========  ==============  ===================
Figure                                saft            saft_100mhz  saft_fit_eco    saft_fit_eco_100mhz
====================================  ==============  ===========  ==============  ===================
setup at ss (ns)                      +2.054          +0.038       +1.771          +0.038
hold at ff (ns)                       +0.036          +0.036       +0.036          +0.036
logic / clock power (mW)              22.055 / 6.718  n/a / 8.395  22.055 / 6.718  n/a / 8.395
cells added, removed, resized, moved  n/a             n/a          0, 0, 0, 0      0, 0, 0, 0
nets rerouted (goal 9)                n/a             n/a          9               9
sign-off time (s)                     991             1,103        1,055           968
====================================  ==============  ===========  ==============  ===================

``.ci/run`` passed on 44b88fb from a clean clone with an empty HOME in 571 s
at ``CI_JOBS=4``, 20 steps.
