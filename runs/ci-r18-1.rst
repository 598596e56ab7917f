ci-r18-1: CI with the design-rule check on the SRAMs' outlines, from a clean clone
==================================================================================

``.ci/run`` was run on a clean clone of commit 7b5c1cb into an empty build
folder, with an empty HOME, only ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, and ``CI_JOBS=4``, on a
15-core machine, while the clean-checkout ``make signoff`` of the same
commit (run release-11) ran beside it. No lock folder lay beside the clone.
It passed all 33 steps in 746 s of make and 763 s in all::

    rx7-lane-proof: passed in 2 s
    total: 746 s
    33 passed, 0 failed

The new step ``gds-drc-test`` (7 s) ran ``make gds-drc-test``::

    gds-drc-test: overlapping via arrays, gds_drc: FAIL, 132 markers of 3 rules on the macro outlines
    gds-drc-test: via on pin shapes alone, gds_drc: PASS, no marker on the 1 macro outlines

The six-channel ``signoff`` and ``signoff-100mhz`` steps took 177 s (269 s
in run ci-r17-2) and the derivative's 14 steps 380 s (466 s).

The same command passed again on commit 40a4297, which differs from 7b5c1cb
in documents and comments, with nothing beside it: 33 steps in 591 s of
make and 604 s in all.
