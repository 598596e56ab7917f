setup-1: the setup goal at ss
==============================

After run signoff-7 setup at ss_100C_1v60 stood at +0.112 ns against the
release goal of +0.25 ns. Two paths bound it, both launched from registers
behind the lane gates, which the routed tree reaches late:

- the lanes' read selects into trace bank 0 (``u_lane[0].u_unit.t_tx_15`` to
  ``u_trace0.u_macro/csb0``), 11.44 ns of data in 26 stages against 0.51 ns
  of clock skew;
- lane 5's products into the sum tree (``u_tree.groups_20``), +0.140 ns with
  0.38 ns of skew.

Each change below was built from the clock tree stage to the routed block on
signoff-7's placement, in an experiment checkout of its own, and read from
the eco stage's report on sign-off's extraction. The last row is the whole
sign-off of the kept flow (run signoff-8, commit 8fb5f7a).

=========================================  ==========  ==========  =========  ===========
Flow                                       setup ss    hold ff     cell area  hold buffers
                                           (ns)        (ns)        (um2)
=========================================  ==========  ==========  =========  ===========
signoff-7                                  +0.112      +0.101      528,252    1.62%
repair at high effort                      +0.140      +0.067      536,850    1.55%
and trace banks clocked late, eco hold     +0.383      +0.068      544,154    2.79%
margin 0.05 ns
the same, eco hold margin 0.02 ns (kept)   +0.382      +0.047      537,304    1.64%
signoff-8, sign-off's own reading          +0.340      +0.048      537,300    1.64%
=========================================  ==========  ==========  =========  ===========

Repair at high effort
---------------------

``set_opt_config -effort high`` in the tree and route stages lets
repair_timing run more rounds and rebuild the arithmetic of the worst cones.
The lane-to-tree paths left the top of the list, and the read selects into
the trace banks bound alone, at +0.140 ns. The tree stage took 115 s in place
of 42 s, and the cell area rose by 8,600 um2.

Trace banks clocked late
------------------------

The trace banks' read paths start at the falling edge of their clock and had
3.8 ns or more to spare at ss (``u_trace*.p*_rdata``), while their input pins
bound setup. Each trace bank's clock pin now takes a ``clkbuf_4`` in front of
its own clock buffer, which puts the pin 0.16 to 0.27 ns after its registers'
mean at ss and up to 0.12 ns at ff. Hold at the banks' inputs had 0.16 ns or
more at ff before. The tree stage's SRAM check allows a trace bank's pin up to
0.6 ns after its registers' mean (other SRAM pins stay within 0.25 ns either
way). A first run of this change found no pin to insert the delay buffer in
front of, since insert_buffer appends a number to the name that it is given;
the stage now takes the instance that insert_buffer returns, and stops with an
error if it has no input pin.

With the eco's hold margin of 0.05 ns, the route stage's hold of +0.047 ns at
ff set the eco to repair hold, and it added 1,228 hold buffers (6,349 um2) to
reach +0.068 ns. The route stage now repairs hold on the same extraction as
sign-off's, and signoff-7's flow and sign-off agreed on hold within 2 ps, so
the eco's margin is now 0.02 ns, a net for real misses only.

Sign-off read setup 0.042 ns lower than the flow's extraction on the same
layout (+0.340 against +0.382 ns). The goal is met with 0.090 ns to spare.
The register skew rose from 0.444 to 0.658 ns at ss in the kept flow, since
the curve banks' read registers came out about 0.5 ns after the mean on
their routed leaf nets (run signoff-8).
