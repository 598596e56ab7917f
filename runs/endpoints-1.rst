endpoints-1: the registers that a refused FIT changes
=====================================================

Commit aa1781b. Release 1.4's final netlist (run release-6, the SHA-256 of
``eco/base.sha256``) was compared with the patched RTL of release 1.5 by the
equivalence check of ``make equiv``, with the patched RTL's synthesis stages
as hints (``make eco-endpoints``). The check must fail, and the compare
points that it names as different are the endpoints of the change::

    Found difference for PO: cmd_ready (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (3): _7100_[0]:data, _7109_[0]:data, _7118_[1]:data
    Verdict: NOT-EQUIVALENT (exit 1)

All 503 compare points were compared, none was left open or skipped, and
``tools/equiv_points.py`` reads the three reference registers as:

===============================  =================================================
Register                         Next state in release 1.5
===============================  =================================================
``u_decode.state[1]``            low where a ``FIT`` header with too few pairs is
                                 taken (``FIT`` is 6, ``REFUSED`` 4)
``u_decode.fit_start``           the header's pulse, only with three pairs or more
``u_decode.stat_fit_reject``     cleared by a ``FIT`` header only with three
                                 pairs or more
===============================  =================================================

``cmd_ready``, ``stat_busy`` and ``stat_cmd_error`` are not on the list:
both ``FIT`` and ``REFUSED`` lie at 4 or above, so ``cmd_ready`` and
``stat_busy`` take the same next value, and ``stat_cmd_error`` is set from
the ``REFUSED`` state one cycle later, as for every refused command. The
port difference at ``cmd_ready`` is the check's witness over 12 cycles, and
no compare point at the port itself differs.

The list is the tool's diagnosis. That it is complete follows from run
eco-fit-2: the change's netlist, which alters the data of these three
registers alone, is proved equal to the patched RTL's synthesis.
