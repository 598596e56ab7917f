rx7-close-2: trace banks in the tree's order
=============================================

The tree adds the products of lanes 0 to 3 and of lanes 4 to 6 in one cycle
(stage 20), and lane c reads trace bank c / 2. With the banks in the order 2,
1, 0, 3 from the west (run rx7-place-1), the second group joins bank 2 at the
west end of the south row with bank 3 at its east end, 1.4 mm apart, and its
adders carry that wire: the routed path from ``u_lane[2].product`` into the
tree spans 2,691 um and 33 levels. The second attempt placed the banks in
the order 0, 1, 2, 3, so that each group's two banks stand side by side and
bank 3, with one lane, stays at the east end. Nothing else changed (RTL of
commit b2612c3, no lane regions). It was judged at the tree stage and at
global routing, at 10 ns and the slow corner.

==================================  =========================  =======================
Figure                              Bank order 2 1 0 3 (try1)  Bank order 0 1 2 3 (a2)
==================================  =========================  =======================
placed utilization                  47.87%                     47.39%
placed setup WNS                    +0.26 ns                   -0.11 ns
tree stage WNS                      -0.009 ns                  -0.465 ns
global route WNS, TNS               -0.731 ns, -17.98 ns       -0.985 ns, -11.58 ns
gcell edges over adjusted capacity  4,606                      2,987
==================================  =========================  =======================

The product paths into the tree left the worst list, and fewer gcell edges
were over their adjusted capacity, but the index sums got worse. The worst
paths after the tree stage are the sums into the chip selects of banks 1 and
2 (``u_trace1.u_macro/csb0`` -0.46 ns, ``u_trace2.u_macro/csb0`` -0.06 ns)
and lane 1's sum into ``select_16``, and at global routing the first of
them reaches -0.99 ns. With the sum and the wire to its bank in one cycle,
moving the banks moves the miss from one lane to another, so the order was
kept for the next attempt and judged together with a change of the lanes
(run rx7-close-3).
