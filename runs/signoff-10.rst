signoff-10: release 1.3's layout in both grades
===============================================

The layout of commit ad89b75 (the carry-save lanes and time units of run
rtl-1, synthesis at high effort for 10 ns, the default placement repair) was
built in the main checkout and signed off with::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record PNR_THREADS=4 SYNTH_THREADS=4

The layout stages were already up to date from run rtl-1; the two sign-offs
and the project's checks took 1,945 s. Both configurations passed::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: frozen, levels, faults, record

The record check was not applicable, since this run wrote both
configurations' rows of ``runs/signoff.csv``. Of the project's twelve steps
of the 80 MHz configuration, eleven passed. ``make figures`` failed on a rule
of its own::

    grade_figures: FAIL, saft: setup WNS at 12.5 ns is +2.3889 ns, but the
    bisection's end points (9.890 ns -0.0096, 9.900 ns +0.0004) imply +2.6004 ns

The rule took the slack to grow with the period along one path, which fails
where another path binds at 12.5 ns. It was corrected in commit 39d90e9 (no
path's slack grows faster than the period, and the sign must agree with the
bisection), and ``make figures`` then passed on the same layout. ``make
signoff`` as a whole has not been run again, in this checkout or a clean one.

=====================================  ============  ============
Figure (sign-off)                      80 MHz        100 MHz
=====================================  ============  ============
setup WNS at ss, func                  +2.390 ns     +0.069 ns
setup WNS at ss, shift                 +7.328 ns     +4.828 ns
hold WNS (ff)                          +0.081 ns     +0.081 ns
logic power / clock power              22.06 / 6.96  27.49 / 8.70
                                       mW            mW
total power (workload at the period)   117.79 mW     129.63 mW
static IR drop, VPWR                   1.47%         1.60%
cell area                              536,729 um2   536,729 um2
mutants, all / control                 29 of 30,     29 of 30,
                                       20 of 20      20 of 20
checks passed                          30            30
=====================================  ============  ============

The power goals (22.76 and 7.40 mW) are judged at 80 MHz, and both are met.
Sign-off reads setup at 100 MHz 31 ps below the flow's timer (+0.069 against
+0.100 ns); the worst path is a lane's select into ``u_trace0.u_macro/csb0``
in both. The project's figures (``make figures``) give 101.0 MHz as the
highest frequency by the flow's timer, core_clk insertion 5.130 ns at ss and
1.814 ns at ff, register skew 0.660 and 0.263 ns, port-register skew 0.222
and 0.081 ns, hold buffers 1.58% of the cell area, and 46.90% placed and
50.31% routed utilization.
