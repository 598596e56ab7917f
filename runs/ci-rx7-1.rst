ci-rx7-1: CI with the derivative, from a clean clone
====================================================

``.ci/run`` was run on a clean clone of commit 0db7db6 into an empty build
folder, with an empty HOME and ``CI_JOBS=4``, on a 15-core machine. No lock
folder lay beside the clone. ``make signoff`` of commit f7be16b ran beside it
for its last 17 minutes. It passed all 33 steps in 1,303 s, against 571 s
for the 20 steps of release 1.5 (commit 44b88fb).

====================================  ========  ==========================================
Steps                                 Time (s)  What they run
====================================  ========  ==========================================
packages, model environment           11
six-channel part, 20 steps            733       as in release 1.5: lock, design, bench,
                                                mutants and coverage of release 1.4 and
                                                release 1.5's change, synthesis, the flow
                                                through placement and its checks, early
                                                checks, equivalence, simulations
``rx7-model``, ``rx7-cases``          48        the patched model's tests, the cases
                                                against a new run of the generator
``rx7-signoff``                       225       lock, design, bench, mutants and coverage
                                                at 80 MHz
``rx7-signoff-100mhz``                22        lock, design and bench at 100 MHz
``rx7-synth``, ``rx7-place``,         114       synthesis and the flow through detailed
``rx7-cells``                                   placement, the cell list
``rx7-floorplan``                     3         utilization, keep-outs, pin sides, macro
                                                orientation, chains, routing layers
``rx7-early``, ``rx7-early-100mhz``   109       sign-off's early check on the placed DEF
``rx7-equiv``                         17        the global placement's netlist against the
                                                patched RTL
``rx7-xcheck``, ``rx7-scan-shift``    4         four-state simulation, scan shift
====================================  ========  ==========================================

The derivative adds 542 s. The whole run, 21.7 minutes with a sign-off
beside it, stays near the 20 minutes that CI aims at, so no step of the
six-channel part left CI. If it grows, the six-channel part's mutants and
coverage (about 450 s for both configurations) are the first to leave, since
``make signoff`` runs them in full.
