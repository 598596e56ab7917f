rx7-place-1: the derivative's outline and first placement
=========================================================

The derivative's netlist (41,374 cells after the floorplan's count, 7,725
flops, eight macros) was taken through detailed placement with the patches of
``rx7/`` at commit b2612c3's RTL, in the 100 MHz grade. The outline is derived
as the specification's section Seven-channel derivative gives: the width from
the south row of four trace banks and its east channel, the notch's west edge
at the corner square's 1,150 um, and the notch's south edge where the cells
fill 46% of the free L area.

Outline
-------

From ``build/rx7/build/layout/floorplan.rpt``:

=================================  ==========================================
Figure                             Value
=================================  ==========================================
bounding box                       2585.66 um by 1936.64 um, 5.0075 mm2
notch                              1435.66 um by 1107.04 um, inner corner at
                                   (1150.00, 829.60), 31.7% of the box
macro footprints with halos        2.2279 mm2
core L area                        3.3934 mm2
free L area                        1.1655 mm2
cell area with scan flops          537,006 um2
starting utilization               46.07% of the free L area
=================================  ==========================================

The plan's estimate was a box of about 2.56 mm by 1.9 mm and a notch of
about 1.41 mm by 1.01 mm (29%). The row is 25 um longer, because the banks
stand 15 um apart for their read registers and keep a 20 um east margin, and
the box is 37 um taller, with the six-channel part's curve-row spacing. The
notch takes what the target utilization leaves, 31.7% of the box.

Placement
---------

==================================  ========================================
Figure                              Derivative
==================================  ========================================
setup WNS at ss, 10 ns              +0.26 ns, TNS 0, no failing endpoint
setup WNS at ss, 12.5 ns            +2.29 ns
shift mode                          +5.07 ns
placed cell area                    557,915 um2
placed utilization                  47.87% of the free L area
static drop, the flow's estimate    1.28% VPWR, 0.97% VGND
==================================  ========================================

Placed timing at the slow corner at 10 ns, with scan flops, clock gates, 5%
derates and 375 ps of uncertainty, meets with +0.26 ns, inside the 5% of the
period that the first pass asks for, so no RTL change was made. The worst
placed paths are lane 1's pair sum into its select (+0.260 ns, 15 levels,
676 um), the same lane into ``u_trace0``'s port-1 chip select (+0.293 ns, 17
levels, 1,292 um) and the decoder's element positions into time unit 7 (from
+0.38 ns). The floorplan and scan check passed (450 items, nine chains,
chain 0 on ``adc_clk``, none ending on a synchronizer's first stage), the
flow-stop cases of ``ci-place-test`` stopped the flow, the spare checks
passed, and sign-off's early check passed at 10 ns.

What was tried after the tree stage
-----------------------------------

The tree stage gives -0.009 ns and global routing -0.731 ns (TNS -17.98 ns,
no gcell edge short of real tracks, 4,606 edges over the adjusted capacity
against 1,385 in release 1.4). A first detailed route in a scratch copy gave
-0.544 ns with no checker marker. The lanes are spread along the row rather
than beside their banks (lane 6 near x = 680 um while bank 3 stands at x =
2,130 to 2,545 um), so their ripple sums and multiplies carry 1 to 2 mm of
wire:

==================================================  =======  =====  =========
Routed path at 10 ns, scratch copy                  Slack    Depth  Span (um)
==================================================  =======  =====  =========
``u_lane[1]`` ``t_tx_15`` to ``select_16``          -0.544   19     1,078
``u_trace0.p1_rdata`` to ``u_lane[1]`` product      -0.488   21     1,073
``u_lane[2]`` to ``u_trace1`` ``csb0``              -0.463   21     1,964
``u_trace2.p0_rdata`` to ``u_lane[4]`` product      -0.449   22     1,219
``u_lane[2].product`` to ``u_tree``                 -0.268   33     2,691
==================================================  =======  =====  =========

Runs in scratch copies, each judged at the tree stage and global route:

======  ==========================================  =======  =======  ========  =======
Run     Change                                      Placed   Tree     Global    Routed
                                                    util.    stage    route
======  ==========================================  =======  =======  ========  =======
try1    the derived floorplan (as committed)        47.87%   -0.009   -0.731    -0.544
try2    the lanes' address-cone regions             47.92%   +0.038   stopped,
                                                                      short
                                                                      tracks
try3    whole-lane regions above every bank         47.79%   -0.170   failed
try5    the column beside the notch opened          47.60%   -0.559   -1.222
try6    whole-lane regions for port-1 lanes only    49.13%   +0.425   -0.515
try8    try1 with the router's repair trading       47.87%   +0.009   -0.229    -0.474
        less area for slack
try9    try6 and try8 together                      49.13%   +0.423   -0.135    +0.228
======  ==========================================  =======  =======  ========  =======

Only try9 meets 10 ns after routing, and its placement is over the 48% top of
the utilization window, so neither its regions nor the router setting, which
would have to stand in ``tools/``, was taken into this pass. The first routed
layout is therefore try1's, handed on with its setup misses (run
rx7-signoff-1). Closing 10 ns is the next work: lanes beside their banks
within the window, then the router's area trade.
