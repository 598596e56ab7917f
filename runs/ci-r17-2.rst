ci-r17-2: CI with the listed spare miss, from a clean clone
===========================================================

``.ci/run`` was run on a clean clone of commit ccaaee4 into an empty build
folder, with an empty HOME, only ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, and ``CI_JOBS=4``, on a
15-core machine, while the clean-checkout ``make signoff`` of commit 58d753c
(run r17-signoff-2) ran beside it. No lock folder lay beside the clone. It
passed all 32 steps in 997 s of make and 1,020 s in all::

    rx7-lane-proof: passed in 2 s
    total: 997 s
    32 passed, 0 failed

The ``spares`` step (24 s) ran ``make spares-test`` on CI's placed
six-channel layout with its seven cases, four of them new with the
``signoff/pending`` reading of the spare check::

    spares-test: removed cluster, spares: FAIL, bulk register u_fit.u_datapath.u_sums.ring[2][31]$_DFF_P_ is 274.1 um from a full cluster, over 200 um
    spares-test: tight budget, spares: FAIL, spare area 4031.4 um2 over the budget of 2133.5 um2
    spares-test: loose gate, spares: FAIL, 1 spare gates are not held in place: spare_f0_nand2_2_0
    spares-test: listed miss, spares: OPEN, bulk register u_fit.u_datapath.u_sums.ring[2][31]$_DFF_P_ is 274.1 um from a full cluster, over 200 um, listed in build/spares-test/pending as saft-spares at 9999 um
    spares-test: stale listing, spares: FAIL, every bulk register is within 200 um of a full cluster, but row saft-spares of build/spares-test/pending lists the distance as open
    spares-test: loose gate beside a listed miss, spares: FAIL, 1 spare gates are not held in place: spare_f0_nand2_2_0
    spares-test: miss over its listed figure, spares: FAIL, bulk register u_fit.u_datapath.u_sums.ring[2][31]$_DFF_P_ is 274.1 um from a full cluster, over 200 um, farther than the 200 um listed in build/spares-test/pending_low

The six-channel ``signoff`` and ``signoff-100mhz`` steps took 269 s (267 s
in run ci-r17-1) and the derivative's 14 steps 466 s (548 s).
