rx7-close-1: lanes held beside their trace banks
================================================

The first attempt at the derivative's 10 ns setup miss (run rx7-signoff-1,
-0.544 ns, 44 endpoints) kept each lane's cells beside its trace bank, so
that the long wires would run between the lane's transfer registers and the
time units, and between its product register and the tree, rather than
inside the index sum and the multiply. It was run on the RTL of commit
b2612c3 in scratch copies of the derivative, with ``LANE_REGIONS=1`` and a
region script that holds every lane register, the cones of their data inputs
and the cones of the bank's address and select pins. Each run was judged at
the tree stage and at global routing, at 10 ns and the slow corner.

The rows north of the banks are only 75 um high, from the banks' halo to the
top of the lower arm, and the rows south of them 26 um. Seven lanes hold
about 50,600 um2 of cells, a third of the room in both strips, but the
strips also carry the row's east-west wiring: the 140 time bits into the
lanes, the 154 product bits to the tree and the banks' read registers.

====  ==================================  ==========  ============  ==========  ==========  ===================
Run   Regions                             Bank order  Placed util.  Placed WNS  Tree stage  Global route
====  ==================================  ==========  ============  ==========  ==========  ===================
try3  north strip, every lane             2 1 0 3     47.79%                    -0.170      overflow
try6  north strip, port-1 lanes           2 1 0 3     49.13%                    +0.425      -0.515
a1    north and south strips, every lane  2 1 0 3     48.33%        +0.25       +0.024      overflow (GRT-0116)
a3    north and south strips, every lane  0 1 2 3     47.63%        -0.03       -0.232      overflow (GRT-0116)
====  ==================================  ==========  ============  ==========  ==========  ===================

Runs try3 and try6 are those of run rx7-place-1, repeated here for
comparison. With every lane held, the placement stays inside the window of
44 to 48% only when the south strip is used as well, and global routing then
stops with overflow (5,516 and 5,944 congested gcell edges in the report,
against about 3,200 in a layout that routes). Holding only the port-1 lanes
routes, but the placement repair upsizes 9,800 um2 more logic than the free
layout and ends at 49.13%, over the window.

Even with every lane beside its bank, the worst placed path is still inside
a lane: ``u_lane[1]``'s index sum from ``t_rx_15`` into ``select_16``
(+0.254 ns in a1), a 15-level ripple sum and range test that fills most of
the cycle with no wire at all. Holding cells together cannot give that path
the room it needs, so the attempt was not taken further. The region script
was not committed.
