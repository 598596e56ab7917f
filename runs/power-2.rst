power-2: more power levers, tried and not kept
==============================================

Five more power levers were tried after run signoff-6, each in an
experiment checkout whose build folder stood apart from the main one. None of
them is on main, and each change is described here in full. Trials A and B
were built from synthesis to the GDS on the flow of commit 9e957c9 (hold
repaired on the routed wires) and judged by sign-off's power check
(``signoff run signoff/saft.toml --only power``) and
``scripts/power_split.py`` on its outputs, against the whole sign-off of the
same flow without them (run signoff-7):

====================================  ===========  =============  ============
Figure                                signoff-7    enable gates   SRAM gates
                                      (neither)    (trial A)      (trial B)
====================================  ===========  =============  ============
logic power (power less macros), mW   21.924       21.563         22.463
clock network, mW                     6.990        7.760          7.099
sequential, mW                        9.809        8.722          9.708
combinational, mW                     5.125        5.081          5.655
macro power, mW                       95.728       95.724         87.224
core_clk tree buffers                 1,129        1,548          1,067
setup at ss after the eco stage, ns   +0.112       -0.406         +0.037
cell area, um2                        528,250      (not read)     542,271
====================================  ===========  =============  ============

Trial A: enable gates from synthesis
------------------------------------

Run power-1 counted 1,481 registers (1.528 mW) that hold their value behind an
open gate, most of them the fit's operands and results (``fixed``, ``det``,
``a``, ``b``, ``raw``, the divider's and the square root's words), which load
under an enable. Synthesis was set to infer clock gates
(``sky130_fd_sc_hd__sdlclkp_1``) over groups of 8 to 64 register bits, except
in ``u_decode`` and ``u_capture``, whose configuration and capture registers
stand behind gates that are open in under 10% of the cycles. The flow's scan
step tied each new gate's test enable to ``scan_en``. Synthesis built 30 gates
over 862 register bits in the fit, the sequencer and the FIFO's read side.

The registers' power fell by 1.09 mW, but the clock network rose by 0.77 mW:
the tree builder balances each new gate's branch against the rest of the
tree, and the single-load branch buffers above the gates, which run in every
cycle, rose from 119 (0.716 mW) to 222 (1.073 mW), with 419 more buffers in
the ``core_clk`` tree in all. The logic power came to 21.56 mW, still over
the goal of 20.943 mW, and the clock power moved away from its goal. The
placement of this netlist also took the lane read selects into the trace
banks to -0.41 ns of setup after the eco stage, which no locked limit allows.
Not kept.

Trial B: the SRAMs and their read registers behind gates
--------------------------------------------------------

Run power-1 lists the curve and trace read registers (296 registers,
0.90 mW) as ungated. Each SRAM wrapper took a clock gate of its own for the
macro and its read registers, open from the frame command until
``frame_busy`` falls, in reset, in scan shift and while the fit (curve
copies) or the capture (trace banks) is busy, since port 0 takes their
writes. ``make gates`` and ``make xcheck`` passed on this RTL.

The SRAMs' own clock power fell by 8.50 mW, which sign-off counts as macro
power. The read registers' power did not fall: the fit is busy in 54.8% of
the workload's cycles and frames in 35.8%, so the curve gates were open in
most cycles, and the new gated branches beside each SRAM took 0.85 mW of
their own. The logic power rose to 22.46 mW and the cell area to
542,271 um2, over the goal of 539,654 um2. Not kept: the release's goals
count logic and clock power, which this change raises. A gate open only in
the write cycles themselves (``curve_write``, ``trace_write``) would close
more often. That version, with the enable terms ``fit_busy & curve_write``
and ``capture_busy & trace_write``, passed ``make gates`` and ``make xcheck``,
and copies that dropped either write term failed the gates run (frame 1's
first sum unknown). Built on the flow of commit 8fb5f7a, its netlist placed
differently: global routing
overflowed 1,455 gcell edges (166% demand in the channel beside the curve
SRAMs at 538, 1049 um), setup read -1.29 ns there and -0.85 ns on the first
detailed route, and the route stage stopped at its floor of -0.3 ns. It was
not taken further, and its power was not measured.

Trial C: placement that prices power
------------------------------------

Before ``global_placement``, the placer was set to trade 1% of cell area for
each 1% of power. It then prices the registers' clock pins by their clocks and
lines registers up for their clock tree. OpenROAD's placer has no such
setting. On signoff-7's netlist and flow the placement changed so much that
setup read -2.20 ns at global route, and the route stage stopped at its floor
with -1.64 ns on the first detailed route. Not kept.

Trial D: power recovery on the routed block
-------------------------------------------

``repair_timing -recover_power 100`` in the eco stage, on sign-off's
extraction of the routed block of run signoff-8's flow, with a setup margin of
0.30 ns, resized no cell. Without a margin, on the same block in a scratch
session, it took 1,540 cells down a size and one up, spent all the setup slack
(+0.382 to +0.000 ns) and lowered the tool's own power estimate (random
activity) from 248 to 247 mW. Not kept: the setup goal needs that slack, and
the saving by the tool's estimate is under 0.5%.

Trial E: enable gates in the fit alone
--------------------------------------

Trial A's gates outside the fit sat on the ungated tree, where their balance
cost runs in every cycle. On the flow of commit 8fb5f7a, synthesis was set to
infer the same clock gates for the fit's registers only (``u_fit``): 22 gates
over 693 bits, with the scan step's tie to ``scan_en`` as in trial A. Once
more the netlist placed differently (1,084 gcell edges over capacity at global
route, against 479 for signoff-8). A second build added, in synthesis only, a
path margin of 1.0 ns on the lanes' read selects and addresses into the trace
banks, which bound setup in the first.

=====================================  ===========  ==========  ===========
Figure                                 signoff-8    trial E     trial E and
                                       (neither)                the margin
=====================================  ===========  ==========  ===========
logic power, mW                        21.861       20.957      21.862
clock network, mW                      6.797        6.655       7.274
sequential, mW                         9.771        9.000       9.047
combinational, mW                      5.294        5.302       5.541
setup at ss after the eco stage, ns    +0.340       -0.120      +0.377
core_clk mean insertion at ss, ns      4.871        5.527       5.250
cell area, um2                         537,304      531,033     556,167
hold buffers                           1.68%        2.28%       2.08%
=====================================  ===========  ==========  ===========

The signoff-8 column is sign-off's own reading; the others are the eco
stage's on sign-off's extraction and sign-off's power check alone. Trial E
came within 0.014 mW of the logic power goal, but missed setup at ss by
0.120 ns, on the read select into trace bank 0, which no locked limit allows.
With the margin, setup was met, but that netlist placed differently again:
the setup repair at global route spent 0.9% of the area on the reset path
into ``u_adc_reset_sync``, which sits under its 0.3 ns aim by design, and the
logic power, clock power and cell area all missed their goals. Not kept.

Between these builds the clock power moved by 0.6 mW and the logic power by
0.9 mW. Most of that comes from the placement, which changes with any change
to the netlist, so a single build does not show what a lever is worth to
within that much.
