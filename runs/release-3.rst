release-3: release 1.2 from a clean checkout
============================================

Commit 4e232ee was cloned into an empty build folder on a 15-core machine,
without the lock folder beside it, and ``make signoff`` ran there in 993 s.
It rebuilt the layout of run signoff-6: global routing, the clock report and
the sign-off figures came out equal to that run's. Sign-off ended::

    SIGNOFF OPEN saft (not signed off): 28 passed; open: rebuilt, goals;
      not applicable: lock, frozen, levels, faults

The project's own steps all passed: utilization, hold buffers (open and
listed), clock targets (open and listed), the abstract check, the cell list,
the four-state check, scan shift through nine chains, the N_RX = 5 case and
the gates cases. ``make signoff`` still reported one failure, its sign-off
step, because at this commit that step took only SIGNOFF PASS. The next commit
lets SIGNOFF OPEN pass when every failing item is listed in
``signoff/pending``; it was not run again from a clean checkout, and neither
``make views`` nor ``signoff run --release`` nor ``make ci`` was run on it in
this session. ``--release`` would fail, since nothing may be open there.

After this run a trial left hold repair to the routed wires (1.62% hold
buffers against 3.45%, setup +0.112 ns), but sign-off found three met2 spacing
faults between a hold buffer's wire and the notch obstruction at the inner
corner, and a fix that deepens the obstruction pieces for the detailed router
was written but not run to the end. Neither is on main.
