signoff-9: release 1.2 after the speed grade variables
======================================================

Commit c37da6c moved the clock periods, port budgets and crossing bounds of
both SDCs into the mode variables of each grade's sign-off configuration,
and moved the modes out of ``signoff/saft.common.toml`` into the
configuration of each grade. The 80 MHz grade's values are release 1.2's, so
the build and its sign-off should not move. ``make gds views clock-report``
rebuilt every stage, since the variables enter every stage's stamp, and
``make signoff`` then ran the whole sign-off and the project's own checks in
the main checkout (844 s with the stages that the new stamps reran, 11 steps passed). Sign-off ended::

    OPEN  goals        5 of 7 items passed
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN saft (not signed off): 29 passed; open: rebuilt, goals;
      not applicable: frozen, levels, faults

The synthesized netlist, the routed DEF and both clock reports were byte-equal
to those of the build before the change.

================================  ================  ================
Figure                            signoff-8         signoff-9
================================  ================  ================
setup func ss / shift ss, ns      +0.340 / +7.319   +0.340 / +7.319
hold ff, ns                       +0.048            +0.048
logic power / clock power, mW     21.861 / 6.797    21.861 / 6.797
cell area, um2                    537,304           537,304
mutants, all / control            29 of 30, 20 of   29 of 30, 20 of
                                  20                20
checks passed                     28                29
================================  ================  ================

The record check, which does not apply to the run that writes
``runs/signoff.csv``, passed here against signoff-8's figures. The open items
are those of release 1.2. The files that sign-off reads are the same at
commit 68a13dc.
