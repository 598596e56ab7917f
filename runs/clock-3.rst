clock-3: more tries at the tree's insertion delay and skew
==========================================================

After run clock-2 (the trunk) the release still missed its clock targets:
``core_clk`` mean insertion at most 3.5 ns and register skew at most 0.30 ns
at ss, against 4.904 ns and 0.444 ns on the routed block of run signoff-7.
Four more changes were tried on the placed netlist of signoff-7, each from
the clock tree stage to the routed block in an experiment checkout of its own
(none is on main), and read with ``flow/clock_report.tcl`` on the routed
block's extracted wires at ss, as the clock targets are read. The first three
ran on the flow of signoff-7 (commit 9e957c9), the last on that of signoff-8
(commit 8fb5f7a).

======================================  =========  =====  ==========  =========
Trial, routed block at ss               mean (ns)  skew   setup (ns)  cell area
                                                   (ns)               (um2)
======================================  =========  =====  ==========  =========
signoff-7 (the tree builder's tree)     4.904      0.444  +0.112      528,250
tree evened out after routing           4.937      0.543  +0.125      not read
clock gates copied by the tree builder  4.979      0.400  +0.119      533,619
signoff-8                               4.871      0.658  +0.340      537,304
inverters in the tree                   4.916      0.332  +0.169      539,176
======================================  =========  =====  ==========  =========

Tree evened out after routing
-----------------------------

The router's skew repair of a routed clock tree ran in two rounds, bounded
by the project's 0.25 ns (``clock_max_skew``), on the routed database of
signoff-7's route stage (``9_route.odb``, hold already repaired) with the
flow's clock layers. The repair reroutes the clock nets and extracts them
itself, and by its own extraction the skew of ``core_clk`` fell from 472.8 ps
to 424.2 ps. Extracted as sign-off extracts, the register skew rose from
0.444 to 0.543 ns at ss and hold at ff fell from +0.101 to +0.027 ns. Not
kept.

Clock gates copied by the tree builder
--------------------------------------

The deepest branches are those of the gates whose registers lie far apart:
``u_decode``'s 320 registers take 2.9 ns below their gate, and every other
branch is padded to match. The clock tree step was allowed to copy a gate for
a distant group of its registers, which OpenROAD's ``clock_tree_synthesis``
does not offer. It made one copy, of lane 5's gate, and the mean insertion
came out 0.075 ns later; skew fell by 0.044 ns. Not kept.

Skew on purpose
---------------

The clock tree step was asked for 0.2 ns of useful skew within the project's
skew bound of 0.25 ns (``clock_max_skew``). The tree builder reported that it
keeps 508 ps back for what routing adds to a tree with skew on purpose, that
this takes up the limit of 250 ps, and that a limit of about 592 ps would
leave room; the tree came out as without the option, and the run was stopped
after the clock tree stage. A limit of 0.6 ns would work against the skew
target itself and against the port-register bound, so it was not tried.

Inverters in the tree
---------------------

With ``clkinv_4`` and ``clkinv_8`` in the tree builder's list beside
``clkbuf_4`` and ``clkbuf_8`` (462 inverters in the tree), the register skew
fell from 0.658 to 0.332 ns, but the mean insertion rose by 0.045 ns, the
port registers lay 0.216 ns from the mean (target 0.20 ns), setup fell to
+0.169 ns, under the goal of +0.25 ns, and the clock power rose from 6.80 to
7.14 mW (logic power 22.17 mW, sign-off's power check alone). Not kept.

What stays
----------

Both targets stay open with signoff-8's figures. The insertion delay is set
by the deepest gated branches, over registers that the placement spreads
across the die (the configuration registers, the lanes from their trace bank
to the sum tree), and by 0.4 to 0.5 ns a stage at ss; the skew grows from
0.14 ns on the placed tree to 0.44 ns once the clock nets are routed round
the crowded channels beside the curve SRAMs (0.66 ns in signoff-8, where
the curve banks' read registers come 0.54 ns after the mean).
