signoff-2: whole sign-off of route-2
====================================

``signoff run signoff/saft.toml -D layout=build/snapshots/route-2 --record``
judged the layout of run route-2 (back end of commit 7de4a30, frozen RTL of
commit 7e82d1e). It wrote ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN saft (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

An earlier run on the same layout, with the pending list of signoff-1 still
in place, failed only because routing, antenna, DRC, LVS and record then had
nothing under their pending rows; those rows were removed. Routing (no
marker, no open or short), antenna, DRC (236 KLayout rules) and LVS (125,383
instances, 50,841 nets, 174 ports) now pass.

===========================  ============  ============  ============
Slack (ns)                   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========================  ============  ============  ============
setup, func                  +0.400        +3.59         +4.93
hold, func                   +0.381        +0.187        +0.104
setup, shift                 +7.34         +10.10        +11.15
hold, shift                  +0.381        +0.187        +0.104
===========================  ============  ============  ============

==================================  ======================================
Figure                              Value
==================================  ======================================
power, workload at ss_100C_1v60     120.5 mW (estimate: SRAMs are 10 mW
                                    each by assumption, typical-only views)
IR drop                             VGND 1.16% (18.6 mV), VPWR 1.49%
                                    (23.8 mV), limit 3%
clock slew at tt                    138 ps, limit 150 ps
coverage                            100% of lines, 99.7% of branches
mutants                             28 of 30, 20 of 20 in control logic
RTL against the final netlist       proved, 731 of 21,548 points on 20,000
                                    random cycles
==================================  ======================================

The one open item::

    electrical  slew/func/ss_100C_1v60: 1 pins over; worst
                u_curve2.u_macro/addr1[1] 1.51 ns (at most 1.5)

The SRAM address pins are held to the SDC's 1.5 ns transition limit in place
of the view's 0.04 ns. The net reaches the top curve copy's port-1 address
pins, far from the time unit that drives it, and the layout flow's routed
repair extracts with the platform's rules, which read it about 13% faster than
sign-off's, so it never saw the miss. Giving that repair a 20% margin made the
miss worse (route-3, in ``route-2.rst``). The remaining fix is an ECO on the
routed database that extracts with sign-off's rules.
