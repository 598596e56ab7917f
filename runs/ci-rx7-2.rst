ci-rx7-2: CI with the closed derivative, from a clean clone
===========================================================

``.ci/run`` was run on a clean clone of commit b40f96b into an empty build
folder, with an empty HOME, only ``PATH``, ``PDK_ROOT``, ``PDK``,
``FLOW_HOME`` and ``PYTHON_EXE`` in the environment, and ``CI_JOBS=4``, on a
15-core machine. No lock folder lay beside the clone. The clean-checkout
``make signoff`` of the same commit ran beside it. It passed all 34 steps in
972 s of make and 992 s in all (16 min 32 s of wall time), against 1,303 s
for 33 steps in run ci-rx7-1::

    rx7-lane-proof: passed in 2 s
    total: 972 s
    34 passed, 0 failed

===========================================  ========  ==========================================================================================
Steps                                        Time (s)  What they run
===========================================  ========  ==========================================================================================
packages, model environment                  11
six-channel part, 20 steps                   565       as in release 1.5
``rx7-model``, ``rx7-cases``                 43        the patched model's tests, the cases
``rx7-signoff``                              182       lock, design, bench, mutants and coverage at 80 MHz
``rx7-signoff-100mhz``                       15        lock, design and bench at 100 MHz
``rx7-synth``, ``rx7-place``, ``rx7-cells``  83        synthesis with the lane index register, the flow through detailed placement, the cell list
``rx7-floorplan``                            2         the floorplan and scan checks
``rx7-early``, ``rx7-early-100mhz``          66        sign-off's early check on the placed DEF
``rx7-equiv``                                12        the global placement's netlist against the patched RTL
``rx7-xcheck``, ``rx7-scan-shift``           2         four-state and scan-shift simulations
``rx7-lane-proof``                           2         the lane index proof and its control
===========================================  ========  ==========================================================================================

The one step added since run ci-rx7-1 is ``rx7-lane-proof``. The derivative's
synthesis and placement are faster than in run ci-rx7-1 with the lane index
register. The seed-2 survivors' checks, the random-start register check and
release 1.5's four-state run on its own RTL run only in ``make signoff``.
