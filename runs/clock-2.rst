clock-2: a trunk to one tap for each sink group, tried and not kept
====================================================================

Release 1.2 was to replace the tree builder's tree of ``core_clk`` with a
trunk from the root beside the west-edge port to a hub, one segment from the
hub to a tap for each placed sink group (southwest, northwest, the south
channel and the north strip), and the tree builder below each tap. The trunk
was built by ``flow/clock_trunk.tcl``: taps at the centroid of their sinks,
found by query and moved clear of the macro halos, one ``clkbuf_8`` head at
the hub for each segment, ``clkbuf_8`` repeaters every 900 um along the
channel of each segment, double width and spacing on met3 and met4 for the
trunk nets, and delay buffers in front of the early taps until their mean
register arrivals met at ss. ``make cts CLOCK_TRUNK=1`` repeats it.

Each structure below was built on the placed release 1.2 netlist and read at
the clock tree stage, on placement parasitics at ss_100C_1v60. The figures
are the flow's ``report_latency`` and ``flow/clock_report.tcl`` on that
database (experiment folders under the build folder, not kept).

==============================================  ========  ========  ========
Structure at the clock tree stage               mean ns   skew ns   buffers
==============================================  ========  ========  ========
tree builder, one tree from the root (kept)     4.881     0.135     1,173
trunk, tree builder on taps and gates at once   7.427     3.735
trunk, gate trees first, then the taps          7.264     0.325
trunk, own level-by-level trees below the taps  7.698     2.603
trunk, gates hung on the taps, tree builder     5.080     0.232     966
below each gate (with register boxes, below)
same without the time-unit box                  5.472     0.231
same without any box                            failed    failed
(the SRAM check failed at 0.653 ns)
==============================================  ========  ========  ========

Two causes set the figure. Every stage costs 0.40 to 0.50 ns at ss with the
loads of a tree level (``clkbuf_8`` root 0.46, hub head 0.46, repeater 0.45,
tap 0.51, clock gate 0.40 to 0.86 ns), and the trunk puts three to four such
stages in front of every tap before the first branch. The other is the spread
of the gated groups: the registers of a lane gate run from its trace bank to
the sum tree, 1.4 mm, those of ``u_decode`` over the whole die, and those of
time units 4 and 5 up into the curve SRAMs' rows. A gate tree over such a
group took 2.4 to 3.0 ns below the gate, and every tap was balanced to it.

Pulling the registers of a unit into one box after global placement made the
gate trees compact, but cost more elsewhere. The time units under the curve
SRAMs missed setup by 2.305 ns at global route on the curve read
(``u_time[4].u_unit.step_11``), and ``u_decode`` west of the trace banks
overflowed 3,588 gcell edges (998 without the box) with its 80 channel offset
and weight registers routed out to the lanes. Lane boxes beside their banks
gave 5.248 ns and 0.372 ns of skew, with setup 0.2 ns worse.

The tree builder's own tree was kept: on the routed block of run signoff-6 it
gives 4.922 ns of mean insertion and 0.457 ns of register skew at ss, against
4.601 ns and 0.454 ns in release 1.1, with the port registers within 0.126 ns
of the mean (0.371 ns in release 1.1). The target of 3.5 ns of mean insertion and 0.30 ns
of skew stays open. Larger leaf clusters for the tree builder
(``-sink_clustering_size 32 -sink_clustering_max_diameter 120``) gave 1,192
buffers against 1,200 and 0.07 ns more latency, and were not kept either.
