signoff-11: release 1.4's layout in both grades
===============================================

The layout of run spares-3 (commit c746959), unchanged at commit 2e60aa5,
which adds the spare check, the spare figures and their bad inputs to the
steps of ``make signoff``, was signed off in the main checkout with::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record PNR_THREADS=4 SYNTH_THREADS=4

The layout stages were up to date; the two sign-offs and the project's
steps took 2,258 s. Both configurations passed::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, levels, faults, record
    saft: 17 passed, 0 failed
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    18 passed, 0 failed

The record check was not applicable, since this run wrote both
configurations' rows of ``runs/signoff.csv``. Excerpts of the 80 MHz
sign-off's log::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        42 of 42 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  power        4 of 4 items passed, 412 s
    PASS  lvs          11 of 11 items passed, 600 s
    PASS  drc          3 of 3 items passed, 1024 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... cell_area_um2=5.4712e+05 ... power_mw=117.78 period_ns=12.5 setup_slack_ns=2.054
      hold_slack_ns=0.035982 ... logic_power_mw=22.055

and of the project's steps::

    saft figures: passed in 51 s
    saft spares: passed in 3 s
    saft spare-figures: passed in 13 s
    saft spare-figures-test: passed in 19 s
    saft abstract-check: passed in 3 s
    saft equiv-final: passed in 17 s
    saft equiv-final-test: passed in 60 s
    saft scan-shift: passed in 2 s

=====================================  ============  ============
Figure (sign-off)                      80 MHz        100 MHz
=====================================  ============  ============
setup WNS at ss, func                  +2.054 ns     +0.038 ns
setup WNS at ss, shift                 +7.582 ns     +5.082 ns
hold WNS (ff)                          +0.036 ns     +0.036 ns
logic power / clock power              22.05 / 6.72  27.49 / 8.39
                                       mW            mW
total power (workload at the period)   117.78 mW     129.62 mW
static IR drop, VPWR                   1.47%         1.60%
cell area                              547,116 um2   547,116 um2
mutants, all / control                 29 of 30,     29 of 30,
                                       20 of 20      20 of 20
checks passed                          30            30
=====================================  ============  ============

The power goals (22.76 and 7.40 mW) are judged at 80 MHz, and both are met.
Sign-off reads setup at 100 MHz 15 ps below the flow's timer (+0.038 against
+0.053 ns); the worst path is a lane's select into ``u_trace0.u_macro/csb0``
in both. The project's figures (``make figures``) give 100.50 MHz as the
highest frequency by the flow's timer, core_clk insertion 5.311 ns at ss and
1.890 ns at ff, register skew 0.573 and 0.182 ns, port-register skew 0.441
and 0.121 ns, hold buffers 1.60% of the cell area, and 47.03% placed and
51.29% routed utilization. ``make spares``: 21 full and 22 small clusters,
468 cells, 3,786 um2 of the 5,334 um2 budget, 47.03% placed with spares and
46.68% without, the farthest bulk register 183.3 um from a full cluster and
the farthest channel register 158.2 um from a small one. The scan shift
simulation passed through all nine chains (7,127 flops with the 43 spare
flops). ``make spare-figures`` from this run's outputs wrote
``doc/spare_figures.rst``, and ``make integration-figures`` the integration
notes' tables; ``make abstract-check`` found 0 of 1,618 lines of outline,
pins, straps and obstructions different from release 1.1's abstract, and
1,133 antenna lines different.

Sign-off's RTL check, as in release 1.3, leaves some compare points on
random cycles rather than proved; the project's equivalence step proved the
hand-off netlist equal to the RTL in 17 s, and its bad input
(``stat_busy`` through an inverter) was found not equivalent.
