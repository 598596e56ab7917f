place-2: placement repair and the SRAM read registers
=====================================================

The layout flow of commit c57bfbe was run on the netlist of commit 7e82d1e
(37,245 cells) through detailed placement. Each row below is one run that
changed one thing, judged at detailed placement with the func SDC at
ss_100C_1v60, 5% derates (10% on the SRAMs) and 375 ps setup uncertainty.

=====  ==========================================  ======  ======  =========  =====
Run    Change                                      WNS     TNS     Failing    Util.
=====  ==========================================  ======  ======  =========  =====
r0     committed flow, new netlist                 -2.06   -16.60  37         46.5%
r1     repair_design, then setup repair            +0.45   0       0          46.8%
r2     read registers fenced beside SRAM ports     +0.92   0       0          47.9%
r3a    port buffers                                -2.05   -5.87   5          47.1%
r3     legalize before setup repair                +0.39   0       0          46.8%
=====  ==========================================  ======  ======  =========  =====

Times are in ns. Utilization is of the free L area. Global routing found no
edge without free tracks in any run (675 edges over the adjusted capacity in
r3, in the curve group's west halo and middle channel, and under the trace
row).

r0 failed on missing repair: a lane product drove 0.29 pF with a 2.27 ns slew
into the tree's first adders. r1 met, but 208 SRAM output pins were over their
0.028 pF limit, which the sign-off electrical check fails. The read registers
sat 180 to 1,240 um from their pins, because no rows lay above the top curve
row and the 40 um channels between the trace banks were all halo. r2 added
five rows above the top curve row, moved the curve rows one 13.6 um step
apart, stood the trace banks 15 um further apart, and fenced each port's
registers beside its pins. Every read register then lay within 79 um of its
pin and none was over the limit.

r3a added a buffer at every port, as the sign-off electrical check asks, but
repair ran on a global placement that still had 71 cells over macros, which
legalization then moved up to 286 um (curve copy 0 port 1 to time unit 1 at
-2.05 ns). r3 legalizes before repair and again after.

Worst paths of r3 (func, slow)::

    0.395  u_lane[1].u_unit.select_17 -> u_lane[1].u_unit.product_low_18[15]
    0.428  u_time[3].u_unit.tangent_low_7[0] -> u_time[3].u_unit.ok_8
    0.438  u_lane[1].u_unit.select_17 -> u_lane[1].u_unit.product_high_18[15]

The worst is logic-bound: the sample mask with a fan-out of ten, then nine
full adders. Shift mode meets with +7.59 ns. Hold was not repaired at this
stage (two endpoints at -0.00 ns with ideal clocks). The layout flow's own
drop estimate is 0.79% on VPWR and 0.95% on VGND.
