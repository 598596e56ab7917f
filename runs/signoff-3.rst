signoff-3: SIGNOFF PASS after the ECO
=====================================

``signoff run signoff/saft.toml -D layout=build/snapshots/route-eco --record``
judged the layout that the back end of commit 4b5aa5a, with its eco stage, builds from
the frozen RTL of commit 7e82d1e. It wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The same layout was rebuilt from a fresh clone with an empty build folder by
``make synth count place gds``, and its ``final.def`` was equal to the judged
one byte for byte. ``make signoff`` in that clone then ran the whole sign-off,
now with the record compared, and the project's own checks::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: passed in 517 s
    utilization-placed: passed      (47.4% of the free L area)
    utilization-routed: passed      (51.6%)
    hold-buffers: passed            (3.65% of the cell area)
    cells-final: passed             (every netlist and the routed DEF)
    xcheck: passed
    scan-shift: passed              (9 chains, 1,590 shifts)
    7 passed, 0 failed

===========================  ============  ============  ============
Slack (ns)                   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========================  ============  ============  ============
setup, func                  +0.550        +3.68         +4.99
hold, func                   +0.325        +0.145        +0.104
setup, shift                 +7.34         +10.10        +11.15
hold, shift                  +0.325        +0.145        +0.104
===========================  ============  ============  ============

==================================  ======================================
Figure                              Value
==================================  ======================================
power, workload at ss_100C_1v60     120.5 mW (estimate: typical-only SRAM
                                    views, 10 mW each by assumption)
IR drop                             VGND 1.16% (18.6 mV), VPWR 1.49%
                                    (23.8 mV), limit 3%
worst slew at ss                    u_curve2.u_macro/addr1[3] 1.476 ns,
                                    limit 1.5 ns
clock slew at tt                    138 ps, limit 150 ps
DRC, LVS, router markers, antennas  0, 0, 0, 0
coverage, mutants                   100% lines, 99.7% branches; 28 of 30,
                                    20 of 20 in control logic
==================================  ======================================

The margin on the SRAM address slews is thin: the worst pin lies 1.6% under
its limit, on a net that the flow's own extraction reads faster than
sign-off's. A change of placement or routing may bring it back over, and the
eco stage names its instances, so it must then be written again.
