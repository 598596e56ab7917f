rx7-close-3: the lanes' sample index registered
================================================

The first two attempts showed that the lanes' index sum, a 15-level ripple
sum and range test, fills most of the 10 ns cycle by itself (+0.25 ns with
every lane beside its bank, run rx7-close-1), so no placement gives it the 1
to 2 mm of wire that the floorplan puts between the time units and the trace
banks. The third attempt moves the lane's stage-15 register across the sum:
the sum reads the time units' stage-14 registers, in the cycle that held
only the wire to the lane, and the lane registers the 9-bit index and the
range flag (``index_15``, ``in_range_15``) in place of the two times
(commit 864ba89, ``rx7/rtl.patch``). The wire to the bank then follows a
register. The latency stays 24 cycles and the ports see the same values
cycle for cycle, and the lanes lose 224 registers (41,294 cells, 485,466 um2).

All runs below are at 10 ns and the slow corner, in scratch copies at 8
threads, with slacks in ns. "Slack to area" is the router's own placement
setting of ``tools/place_repair.tcl``, which gives slack beyond the repair's
target to area. The tree margin is the setup margin of the repair after the
tree (``cts_setup_margin``).

===  ===============  ================  ==============  ============  ======  ==========  ============  =======
Run  Bank order       Placement repair  Tree margin     Placed util.  Placed  Tree stage  Global route  Routed
===  ===============  ================  ==============  ============  ======  ==========  ============  =======
r1   2 1 0 3          flow default      0.3 ns          49.07%        +0.57   +0.790      +0.411
r2   0 1 2 3          flow default      0.3 ns          48.93%        +0.55   +0.879      +0.402
v2   0 1 2 3          margin -0.2 ns    0.3 ns          48.47%        +0.47
r3   2 1 0 3          slack to area     0.3 ns          47.42%        +0.17   -0.673      -1.811
r4   0 1 2 3          slack to area     0.3 ns          47.33%        +0.23   +0.488      -0.588
r5   0 1 2 3          slack to area     router's price  47.33%        +0.23   stopped
v3   0 1 2 3          slack to area     1.0 ns          47.33%        +0.23   +0.766      +0.319        +0.397
v4   0 1 2 3, curves  slack to area     1.0 ns          47.29%        +0.23   -0.410      -0.742        stopped
     54.28 um east
v6   0 1 2 3          slack to area     1.0 ns          47.33%        +0.23   +0.766      +0.319        +0.368
===  ===============  ================  ==============  ============  ======  ==========  ============  =======

With the index registered the lane paths left the worst lists in every run.
The repair after placement then spends its slack on area: with the flow's
default settings the placement ends at 48.9 to 49.1% of the free L area, over
the window of 44 to 48%, and a negative setup margin (v2) ended only 0.46
points lower. With slack given to area the placement is at 47.3%, but global
routing takes about 1.1 ns from the tree stage on the time units'
interpolation paths (``u_time[5].u_unit.step_11`` at -0.588 ns in r4),
whose cells are then smaller. The router's own price of area against slack
at the tree and route stages (r5, the setting of runs try8 and try9) reached
+0.725 ns after the tree but moved the SRAM clock pins up to 0.388 ns off
their registers, over the flow's limit of 0.25 ns, so the stage stopped. A
tree-stage margin of 1.0 ns, the measured loss, met at global routing
(+0.319 ns) with no gcell edge short of real tracks.

v3's routed layout met setup (+0.397 ns) but left three pins at the slew
limit that neither the repair on routed wires nor the eco stage's repair
could mend. Each is a net from below the curve group into the channel
between its two rows, at its west end. The 20 um column beside ``u_curve0``
is over its capacity in the global routes, so the router took these nets
round the east side of the group, and the repairs, which buffer along the
direct path, placed their buffers in that full column:

=======================================  ==========  ========  ================
Net                                      Pins' span  Routed    Buffer placed at
=======================================  ==========  ========  ================
``net77039`` into ``sram_input22318/A``  458 um      2,916 um  (1061.0, 1227.9)
``net77012`` into ``load_slew100398/A``  447 um      2,954 um  (1066.5, 1387.0)
``net77756`` into ``load_slew101461/A``  458 um      2,852 um  (1039.8, 1282.7)
=======================================  ==========  ========  ================

Moving the curve group one strap pitch east to widen the column (v4) brought
the decoder's clock-gate enable to -0.41 ns after the tree, and the route
stage stopped at -0.502 ns, so the floorplan was kept. Instead the eco stage
now gives a net that is routed over three times the span of its pins a
buffer at the point of its route farthest from them (v6, ``rx7/flow.patch``).
After the eco no pin is over or within 2% of a limit, setup is +0.368 ns and
hold +0.021 ns at the fast corner.

v6 is the recipe of commit d7bb454, with the first-pass settings that handed
misses on to sign-off removed, so that every stage stops on its own checks.
Its layout at the project's thread count of four is signed off in run
rx7-signoff-2. The run-to-run spread of the placement is not known: only one
seed was run for each setting.
