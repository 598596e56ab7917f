place-1: first placement on the L outline
=========================================

The first pass of the layout flow took the 37,289-cell netlist of the RTL as
it stood just before commit c2badef through floorplan, power grid, scan swap,
global placement, scan stitching and detailed placement, with no timing
repair. The netlist itself is not reproducible from a commit, because the RTL
changed before it was committed, but the flow scripts are those of commit
854483d.

=====================================  ===========================
Figure                                 Value
=====================================  ===========================
bounding box                           2104.5 by 1920.3 um
notch                                  995.4 by 1058.1 um (26%)
free L area utilization                46.0% at start, 46.6% placed
func WNS, TNS at ss_100C_1v60          -1.41 ns, -28.46 ns
global route                           no overflow of real tracks
static drop, VPWR and VGND (estimate)  1.24%, 1.32%
=====================================  ===========================

The ten worst paths ran from ``cmd_valid`` into the decoder's channel weight
registers, eight cells deep behind a 5.0 ns input budget::

    cmd_valid -> u_decode.gain[1][0..9]/D   slack -1.41 to -1.39 ns

Of 65 failing endpoints, 39 started at command ports. The worst paths between
registers ran from lane products into the tree's first adders (-1.0 ns) and
from lane 4's trace address into ``u_trace2`` chip select (-0.6 ns).

The decoder's configuration registers were made to load on the decoder state
and the command word alone, since their gated clock ticks only on a taken
word (commit 7e82d1e). Synthesis then put that input path 1.93 ns inside the
period. The lane and tree paths are left to placement repair, which this pass
did not run.

Global routing was run only for congestion. Its hot spots were the 40 um
channel between curve copies 0 and 1, curve copy 0's west channel and the
channel south of the trace row. The drop figures are the layout flow's own
estimate with 10 mW per SRAM, not the sign-off check.
