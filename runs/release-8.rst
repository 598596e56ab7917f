release-8: release 1.6 from a clean checkout
=============================================

Commit b40f96b, cloned into an empty folder beside the locked limits, with
an empty build folder, and ``make signoff SIGNOFF_JOBS=10`` run there on a
15-core machine in 7,223 s (120 min), while CI ran from another clean clone
of the same commit (run ci-rx7-2). The six-channel layout of release 1.4 was
built from the RTL, and its final DEF and netlist matched
``eco/base.sha256``. Release 1.5's change ran on it and its views matched
``eco/views.sha256``. The derivative was built from the RTL to the GDS in
``build/rx7``, and its final DEF, GDS and hand-off views matched
``rx7/views.sha256``::

    build/layout/final.def: OK
    build/layout/final.v: OK
    11 of 11 views match
    19 of 19 views match

Every configuration gave SIGNOFF PASS, and every project step passed::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_fit_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS saft_fit_eco_100mhz: 32 passed; not applicable: levels, faults
    SIGNOFF PASS saft_rx7: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_rx7_100mhz: 31 passed; not applicable: frozen, levels, faults
    59 passed, 0 failed

=======================  ========  ===========  =========  =======  =============  =============
Configuration            Verdict   Setup at ss  Hold       IR drop  Sign-off time  Project steps
=======================  ========  ===========  =========  =======  =============  =============
``saft``                 PASS, 31  +2.054 ns    +0.036 ns  1.47%    845 s          17 passed
``saft_100mhz``          PASS, 31  +0.038 ns    +0.036 ns  1.60%    788 s          1 passed
``saft_fit_eco``         PASS, 32  +1.771 ns    +0.036 ns  1.47%    899 s          16 passed
``saft_fit_eco_100mhz``  PASS, 32  +0.038 ns    +0.036 ns  1.60%    777 s          1 passed
``saft_rx7``             PASS, 31  +1.865 ns    +0.014 ns  1.52%    826 s          23 passed
``saft_rx7_100mhz``      PASS, 31  +0.365 ns    +0.014 ns  1.65%    899 s          1 passed
=======================  ========  ===========  =========  =======  =============  =============

The lock, ``rebuilt`` and record checks passed in all six configurations, so
the six-channel part's figures are those of runs signoff-12 and signoff-11
and the derivative's are those of run rx7-signoff-2, which the README and the
release notes give. The derivative's final DEF and routed picture are equal
byte for byte to those of run rx7-signoff-2 (``doc/rx7_layout.png``).

After the run, ``signoff run --release`` was run in the same checkout on
both of the derivative's configurations, one after the other at 12 jobs
(14 min each). Every check ran, the lock, ``rebuilt`` and record checks
included::

    SIGNOFF PASS saft_rx7: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_rx7_100mhz: 31 passed; not applicable: frozen, levels, faults

The frozen check is not applicable because the derivative's configurations
freeze nothing, and the levels and faults checks because the block is one
level with no listed fault. Release 1.5's configurations passed at
``--release`` in run release-7 and were not run at ``--release`` again.
