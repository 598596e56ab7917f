r17-rx7-5: the derivative laid out from its patched RTL
=======================================================

Release 1.7 lays the derivative out anew with the ``cmd_ready`` change and
the cell list that removes the mixed-polarity AND-OR gates. Synthesis gives
43,715 standard cells (7,501 registers), 2,429 more than release 1.6's
41,286. Release 1.6's flow and settings were the start (runs in scratch
copies at four threads, slacks in ns at 10 ns and the slow corner).

Outline. The floorplan derives the notch from the netlist, and the new
netlist moved its south edge one row down, from 824.16 um to 821.44 um
(run r17-rx7-1), which changes the chip view and the notch pins of release
1.6's slot. The edge is now a setting of the derivative at 824.16 um (commit
71e812f), so the outline, the notch pin order and the chip view are release
1.6's, and the start is at 45.83% of the free L area.

Detours. Runs r17-rx7-1 and r17-rx7-2 met global routing within 0.4 ns but
the route stage fell to -1.6 and -1.1 ns. The worst paths ran from the read
registers of the upper curve copies' north ports, at the top edge, into time
units 5 and 7::

    u_curve2.p1_rdata[4]$_DFF_P_/Q ... load_slew104222/X (buf_12, 0.60 pF) ... u_time[5].u_unit.step_11[10]$_DFF_P_/D
    -1.67   slack (VIOLATED)

Those units read the north ports of ``u_curve2`` and ``u_curve3``, whose
data must come down the 110 um channel east of the curve group. Release
1.6's placement had them near that channel's foot (unit 5 at 686, 879 um,
unit 7 at 1097, 783 um, by the median of their registers), with the fit
unit in the south-west. The larger netlist placed the fit unit in the
north-east of the corner square and unit 5 at 349, 452 um, so 50 nets were
routed 2.7 to 4.1 mm for a span of about 0.5 mm, and the repairs on the
routed wires made them slower. Buffering those nets in the route stage
(run r17-rx7-3, not kept) mended 44 of the 50 pins but left setup at
-1.673 ns.

Regions. Run r17-rx7-4 tried boxes for registers (``unit_regions``, commit
8c51002):

==============================================  ======  ==========  ============================  ==================
Box                                             Placed  Tree stage  Global route                  Route stage
==============================================  ======  ==========  ============================  ==================
fit unit in (2.8, 2.7) to (680, 480)            47.44%  +0.272      overflow (GRT-0116)
all eight time units, (2.8, 560) to (1147,      47.38%  -7.346      overflow (GRT-0116)
1000)                                                   before
                                                        repair
units 5 and 7, (600, 700) to (1147, 1000)       47.24%  +0.916      100 edges short of tracks
units 5 and 7, (600, 760) to (1147, 1000)       47.09%  +0.162      133 edges short of tracks
units 5 and 7, (600, 830) to (1147, 1000)       47.14%  +0.209      -0.036, no edge over          +0.065, 5 pins
                                                                    the adjusted capacity
==============================================  ======  ==========  ============================  ==================

The boxes that reach into the corridor north of the trace banks (below 821
um) crowd it with the units' outputs to the lanes. The last box keeps units
5 and 7 in the corner square's top rows, beside the channel's foot, and the
fit unit went back to the south-west of its own accord. Its eco mended the
route stage's five pins but rerouting left ``antbuf92164/A`` at 1.512 ns
against 1.5 ns, and the stage stopped; a repair margin of 10% in place of 5%
left two pins over. The eco now runs again from its own result while only
pins near a limit are left (commit 1b7fae0), and the second round left none
(run r17-rx7-5)::

    pins over a limit 0, rows within 2% of a limit 0
    slow  setup WNS   0.041 TNS     0.000   hold WNS   0.282 TNS     0.000
    fast  setup WNS   3.658 TNS     0.000   hold WNS   0.044 TNS     0.000

The closed layout keeps 0.041 ns at 10 ns on the flow's timer, against
0.368 ns in release 1.6. The ``cmd_ready`` change puts the reset's AND gate
ahead of the decoder's take term, and the decoder's clock-gate enable was
the worst path at global route (-0.036 ns). Only one seed was run for each
setting, and the settings were judged on this one netlist.

Spares (run r17-rx7-6). The whole sign-off of this layout at 12.5 ns passed
(run r17-signoff-1), but the project's spare check failed::

    spares: FAIL, bulk register u_curve1.p0_rdata[22]$_DFF_P_ is 227.4 um from a full cluster, over 200 um

Global placement had left three of time unit 6's registers in the notch,
outside the L. The plan anchored three full clusters on them, which
legalization moved away, and the clusters near the read registers south of
``u_curve1`` stood in the crowded rows of the box for units 5 and 7, where
the placer moved them. Four plans were tried, each a new placement:

=============================================  ======  ==========  ===============  ==============  =================
Plan                                           Placed  Tree stage  Global route     Route stage     Farthest register
=============================================  ======  ==========  ===============  ==============  =================
registers outside the L left out (9eb9cc7)     47.07%  +1.038      -0.127           not run         829.0 um
registers outside the L at the core's edge     47.07%  +0.245      -1.421           -1.126, under
(28386d8)                                                                           the floor
the same, placement repair keeping 0.3 ns      47.24%  +0.791      +0.316           +0.309; eco     222.4 um
                                                                                    -0.210
the same, reach margin 40 um                   47.33%  +0.174      one edge short
                                                                   of tracks
=============================================  ======  ==========  ===============  ==============  =================

None closed, so the plan went back to the one of this layout (commit
7000193), whose one register at 227.4 um is listed as a miss. The eco of the
third trial also showed a fault of the detour step: the wire decoder gave the
origin as the farthest point of a route, and the eco put a buffer at (0, 0),
which took setup to -2.446 ns. Points off the core are now skipped (commit
c094ccb), which left that database at -0.210 ns with no pin near a limit.

The release's layout. This layout's own eco had met the same fault in its
second round: the buffer of net69370 went to (0.0, 0.0), and the layout
still closed at +0.041 ns. With the points off the core skipped, the
clean-checkout build of commit c094ccb put it at (1168.6, 40.6), on the
net's route, and closed at +0.044 ns of setup and +0.043 ns of hold at 10 ns
with no pin near a limit. Placement and routing up to the eco are this
run's, so the spare miss stands. The derivative's hand-off is written from
that build (commit 56685bf), and run release-10 signs it off.
