clock-1: where core_clk's insertion delay goes
===============================================

Run signoff-1 gave ``core_clk`` a mean insertion delay of 5.09 ns at
ss_100C_1v60 with 0.51 ns of skew, about two fifths of the period, and the
routed layout of signoff-3 read 5.49 ns on sign-off's parasitics. The chip
must balance its own flops to that figure at every corner, and the reset
budgets follow it, so ``flow/clock_report.tcl`` was written to take it apart.
It times one corner per session on parasitics extracted as sign-off extracts
them (``make clock-report``), and stops on a database without a tree or
without parasitics (``make clock-report-test``).

Read on the signoff-3 layout, the path to the median register at ss was:

======================  ========  =====================================
Part                    ns        What it is
======================  ========  =====================================
pin to root             0.087     the port's modelled buf_2 charging 67 um
root                    0.373     clkbuf_8
trunk                   0.489     one clkbuf_8, 434 um further on
branches                2.778     7 to 9 levels of 400 to 600 um hops,
                                  0.409 of it padding
clock gate              0.311     sdlclkp
below the gate          1.448     3 to 7 levels
leaf wire               0.001
total                   5.487     15 levels
======================  ========  =====================================

Two parts were avoidable and were cut in the clock tree stage (commit
5483c61): the tree builder put clkbuf_2 on 500 um hops and in padding chains,
and it placed the root buffer up to 200 um from its port. The tree is now
built from clkbuf_4 and clkbuf_8 only, and each root buffer is moved beside
its port.

==============================  ==================  ==================
After the tree stage            before              after
==============================  ==================  ==================
core_clk mean / skew, ss        5.290 / 0.173 ns    4.740 / 0.183 ns
core_clk mean / skew, ff        2.013 / 0.126 ns    1.795 / 0.110 ns
setup WNS, ss                   +0.301 ns           +0.542 ns
hold WNS, ff                    +0.100 ns           +0.100 ns
hold buffers                    551                 497
register clock slew, ss         203 ps              168 ps
largest SRAM pin offset         0.093 ns            0.116 ns
==============================  ==================  ==================

Changes tried and not kept, each read at the tree stage: clock gates placed
at the centre of their registers (mean 6.38 ns, setup -1.06 ns), clock gates
beside the port (5.29 ns), leaf clusters of 24 (5.72 ns), a buf_12 root (no
change for core_clk, adc_clk 0.6 ns later), and a longer buffer distance (no
change).

Cloning the clock gates whose registers span the die was tried through
routing. u_decode's gate drives 270 registers from x 125 to 1909 um and
u_time[5]'s 333 registers over half the die, but their subtrees do not set
the latency. The one path with no padding is ungated: it runs to the
``u_fifo.rd_data`` registers at the east edge in 12 stages and about 3.9 mm
of wire for 2.2 mm of distance, round the trace SRAMs along the bottom edge.
Every clone adds a branch point and a level, so cloning every gate whose
registers span more than 800 um raised the routed mean to 5.58 ns at ss and
failed the ``adc_rst_n`` bound by 0.01 ns, and cloning only the three widest
gates gave 4.80 ns against 4.73 ns and failed one slew in the route stage.
Both were dropped. Hold buffers fell by a third with cloning, its only gain.

The part left is the trunk's route round the trace SRAMs and its number of
levels, about 1.5 ns of padding behind the far east registers. A trunk routed
over the open strip above the trace SRAMs was not tried, and the figure
stands as an open item.
