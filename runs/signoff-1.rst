signoff-1: first whole sign-off of the routed layout
====================================================

``signoff run signoff/saft.toml -D layout=build/snapshots/route-1`` judged
a saved copy of the first routed layout: the back end of commit f1543ec on
the placement of run place-2 (RTL of commit 7e82d1e). It took about ten
minutes with 8 cores and ended::

    SIGNOFF FAIL saft (not signed off): 24 passed; failed: routing, antenna,
    drc, lvs, electrical, record; not applicable: frozen, rebuilt, levels, faults

Everything of the function, logic, timing and power groups passed: the bench
on the RTL and on both netlists from random and all-ones starts, coverage
(100% of lines, 99.7% of branches), mutants (28 of 30, 19 of 20 in control
logic), equivalence, the RTL comparison (731 of 21,548 points on 20,000 random
cycles), crossings, clocks, slack, IR drop and the goals.

===========================  ============  ============  ============
Slack (ns)                   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
===========================  ============  ============  ============
setup, func                  +0.002        +3.81         +5.02
hold, func                   +0.392        +0.184        +0.105
setup, shift                 +7.46         +10.15        +11.15
hold, shift                  +0.392        +0.184        +0.105
===========================  ============  ============  ============

The worst setup path runs from ``u_trace2.p0_rdata[0]`` into lane 4's product
(the SRAM read register to the weight multiply, which rests on the
typical-only SRAM view). The worst fast-corner hold is ``cmd_data[17]`` into
the decoder's pair field.

==================================  ======================================
Figure                              Value
==================================  ======================================
power, workload at ss_100C_1v60     120.1 mW, of which SRAMs 95.7 mW
                                    (estimate: typical-only views)
IR drop                             VGND 1.17% (18.7 mV), VPWR 1.03%
                                    (16.5 mV), limit 3%
clock skew, latency (core_clk, ss)  0.51 ns, 5.09 ns mean
port skew (core_clk, ss)            0.205 ns, limit 0.5 ns
clock slew at tt                    132 ps, limit 150 ps
utilization (placement check)       53.3% of the core box, macros in
wire length                         2.45 m, none above met4
router markers, DRC, LVS            7 and 1 short, 4, 1 short
==================================  ======================================

The failing items, in sign-off's words::

    antenna  4 nets break an antenna rule: _02139_ on met3 at
             u_curve0.u_macro/addr0[7] (ratio 438.40, at most 400.00),
             net11078 on met4 at u_curve2.u_macro/wmask0[0] (1018.13, at most
             400.00), net12206 on met4 at u_trace2.u_macro/din0[1] (5400.40,
             at most 2865.04) and 1 more
    electrical  slew/func/ss_100C_1v60: 134 pins over; worst
             load_slew44451/A 4.955 ns (at most 1.5)
    routing  rules/Metal_Spacing/met3: 5 (signal wires against u_curve0's
             top edge), rules/Metal_Spacing/met4: 2, shorts: VGND to VPWR on
             met3 at 1153.220 737.120 um
    drc      rule/m3.2: 2 at (1630.70, 46.02), (1153.22, 46.02);
             rule/m4.2: 2 at (856.78, 1437.14)
    lvs      shorts: VPWR [ANTENNA_1/VPB (169.28, 1002.32)] with VGND
    record   runs/signoff.csv has no row for saft

The DRC markers are the same faults as the router's: the met3 supply bars
beside the trace banks come too close to each other, and a signal wire runs
against the curve copies' top-edge pins. The antenna nets are long SRAM input
nets with no row for a diode inside the halo. The electrical misses come from
one buffer that repair placed on a net that detours round the SRAMs. These
are being fixed in the layout flow; each stands in ``signoff/pending`` with its
figure until a run clears it. The 76 notch pins that the place-and-route
tool's own checker flags were not flagged by sign-off's router check.
