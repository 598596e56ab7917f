release-4: release 1.2 from a clean checkout
============================================

Commit 16b1cc3 was cloned into an empty build folder on a 15-core machine,
without the lock folder beside it, and ``make signoff`` ran there in
1,566 s. It rebuilt the layout of run signoff-8 from the RTL. The route
stage read setup +0.382 ns and hold +0.047 ns on its own extraction, as in
signoff-8, and the clock report and sign-off's figures came out equal to that
run's. The record check compared 21 figures with ``runs/signoff.csv`` and
passed. Sign-off ended::

    OPEN  goals        5 of 7 items passed
            fail logic_power_mw: 21.861 (at most 20.943) [open: ...]
            fail clock_power_mw: 6.7965 (at most 6.051) [open: ...]
    SIGNOFF OPEN saft (not signed off): 28 passed; open: rebuilt, goals;
      not applicable: lock, frozen, levels, faults

and ``make signoff`` ended::

    saft signoff: passed in 1081 s
    saft utilization-placed: passed in 2 s
    saft utilization-routed: passed in 9 s
    saft hold-buffers: passed in 1 s
    saft clock-targets: passed in 2 s
    saft abstract-check: passed in 3 s
    saft cells-final: passed in 5 s
    saft xcheck: passed in 1 s
    saft scan-shift: passed in 1 s
    saft nrx5: passed in 1 s
    saft gates: passed in 1 s
    11 passed, 0 failed

The sign-off step passes on SIGNOFF OPEN, since every open item is listed in
``signoff/pending``. The clock-targets step passed as open and listed (mean
insertion and register skew) with the port-register target met. ``make
views`` ran as a prerequisite of ``make signoff``, and every view check
passed. The lock check does not apply in a clone with no lock folder beside
it; it passed in run signoff-8 in the main checkout.

``signoff run signoff/saft.toml --release -j 8`` then ran in the same
checkout (1,039 s) and ended::

    FAIL  rebuilt      0 of 1 items passed
    FAIL  goals        5 of 7 items passed
    SIGNOFF FAIL saft (not signed off): 28 passed; failed: rebuilt, goals;
      not applicable: lock, frozen, levels, faults

At ``--release`` nothing may be open, so the three listed items fail there:
the abstract's antenna figures and the two power goals. Every other check
passed as in the plain run.

CI
--

``.ci/run`` ran in a second clean clone of 16b1cc3 with an empty HOME and the
machine's other environment, and passed in 278 s: packages and the model's
environment, then ``make ci`` with 13 steps passed (model, cell-list test,
sign-off's lock, design, bench, mutant and coverage checks, the N_RX = 5
case, the gates cases, synthesis, placement, the cell, floorplan and
equivalence checks, the early check, the four-state and scan-shift
simulations). A first attempt had cleared the whole environment as well,
and failed at placement for want of ``FLOW_HOME``.
