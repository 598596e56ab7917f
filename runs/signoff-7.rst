signoff-7: hold repaired on the routed wires
=============================================

Run signoff-6 left 3.45% of the cell area in hold buffers, against the
release target of 2.88%. Most of them went in at global route, where the
clock nets that the global routes detour round the crowded channels read up
to 0.8 ns of skew that the detailed route does not keep. The global route
stage now repairs design limits and setup only; hold is repaired in the
route stage's rounds on the extracted wires. A first trial of this change,
after run release-3, routed a hold buffer's met2 wire 0.12 um under the
notch's south edge, which sign-off's routing check failed three times for
wide-metal spacing: the floorplan's obstruction pieces along the notch edges
are thin, so the router gave them the spacing of narrow metal, while sign-off
reads the notch as one wide shape. The route stage now gives every piece
inside the notch an effective width of 3.1 um before the detailed route
(after global routing, which would otherwise give up the tracks along the
notch edges).

The layout was built by ``make gds views clock-report`` from the synthesis
and placement of signoff-6, in an experiment checkout whose flow equals
commit 9e957c9 but for comments, and judged by
``signoff run signoff/saft.toml -j 8`` (908 s). It ended::

    OPEN  goals        4 of 7 items passed
            fail logic_power_mw: 21.924 (at most 20.943)
            fail clock_power_mw: 6.9905 (at most 6.051)
            fail setup_slack_func_ss_100C_1v60_ns: 0.11186 (at least 0.25)
    SIGNOFF OPEN saft (not signed off): 28 passed; open: rebuilt, goals;
      not applicable: lock, frozen, levels, faults

The lock check does not apply there, since the experiment checkout has no
lock folder beside it. The routing check passed, the notch included.

==============================================  ===================  ===================
Figure                                          signoff-6            signoff-7
==============================================  ===================  ===================
hold buffers, share of cell area                3.45%                1.62%
cell area, um2                                  538,179              528,252
setup func ss, ns                               +0.121               +0.112
hold func ff, ns                                +0.112               +0.099
logic power, mW                                 22.21                21.92
clock network, mW                               7.01                 6.99
core_clk mean insertion / skew at ss, ns        4.922 / 0.457        4.904 / 0.444
port-register skew at ss, ns                    0.126                0.109
utilization of the free L area, routed          50.45%               49.52%
static IR drop, VPWR                            1.48%                1.47%
==============================================  ===================  ===================

The hold-buffer target is met from here on. The setup goal was still missed
on the lanes' read selects into trace bank 0 (+0.112 ns, 0.51 ns of clock
skew against them) and the lanes' products into the sum tree (+0.140 ns),
which run setup-1 took up.
