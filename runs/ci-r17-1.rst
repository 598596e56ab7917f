ci-r17-1: CI of release 1.7 from a clean clone
==============================================

``.ci/run`` was run on a clean clone of commit c094ccb into an empty build
folder, with an empty HOME, only ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, and ``CI_JOBS=4``, on a
15-core machine, while the clean-checkout ``make signoff`` of the same commit
(run release-9) ran beside it. No lock folder lay beside the clone. It passed
all 32 steps in 1,081 s of make and 1,104 s in all, against 34 steps in
972 s for release 1.6 (run ci-rx7-2)::

    rx7-lane-proof: passed in 2 s
    total: 1081 s
    32 passed, 0 failed

The six-channel part's two steps of release 1.5's change (``eco`` and
``eco-100mhz``) left CI with that change; its patched sources, cases check
and model tests now run before the ``signoff`` step, which judges the
six-channel part's patched design.

===============================================  ========  ==============================================================================
Steps                                            Time (s)  What they run
===============================================  ========  ==============================================================================
packages, model environment                      13
``model``, ``cells-test``, ``abstract-view``     8         the model's tests, the cell-list check with its cases, the chip view
``signoff``, ``signoff-100mhz``                  267       the patched sources, cases and model, then lock, design, bench, mutants and
                                                           coverage at 80 MHz, and lock, design and bench at 100 MHz
``nrx5``, ``gates``, ``mutant20``                27        the N_RX = 5 case, the clock-gate cases, the proof of mutant 20
``synth``, ``place``, ``cells``                  98        synthesis on the new cell list, the flow through placement, the cell list
``floorplan``, ``spares``                        18        the floorplan and scan checks, the spare checks with their bad inputs
``equiv``, ``early``, ``early-100mhz``           111       equivalence of the placed netlist, sign-off's early check in both grades
``xcheck``, ``scan-shift``                       4         the patched RTL's four-state run, the scan shift
derivative, 14 steps                             548       as in release 1.6
===============================================  ========  ==============================================================================
