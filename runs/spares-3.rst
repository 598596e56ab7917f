spares-3: the trace banks' clock pins two stages late
=====================================================

Commit c746959, built from the scan stitch on after run spares-2 at four
threads. At the tree stage the trace banks' pins lay 0.39 to 0.54 ns after
their registers at ss::

    u_trace0.u_macro   clk0  100 registers  slow  5.605 (+0.515)  fast  2.122 (+0.185)
    u_trace2.u_macro   clk1   65 registers  slow  5.652 (+0.538)  fast  2.120 (+0.203)

and the routed layout met setup and every limit, with nothing for the eco
stage to change::

    == routed, extracted wires
      pins over a limit 0, 0 before the repair on routed wires (setup WNS 0.062 ns), after repair rounds: 0 to 0
      hold buffers added 1358, 7084.3 um2; all hold buffers 1.53% of 547116.0 um2 cell area (limit 8.0%)
      slow  setup WNS   0.053 TNS     0.000   hold WNS   0.144 TNS     0.000
      fast  setup WNS   3.736 TNS     0.000   hold WNS   0.036 TNS     0.000
    u_trace0.u_macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)   15.28   15.23    0.05 (MET)

Bank 0's pin now arrives 0.17 ns before lane 0's register (5.61 against
5.78 ns), against 0.34 ns in spares-2. Sign-off's timing groups on this
layout (``--only timing``) passed at 100 MHz with setup +0.038 ns at ss and
hold +0.036 ns at ff, and its timing and power groups at 80 MHz gave setup
+2.054 ns, 22.06 mW of logic power and 6.72 mW of clock power. ``make
spares`` held every limit on the placed design; ``make spares-test`` failed
on each of its three bad inputs.

==========================================  ==============  ==============  ==============
Figure                                      release 1.3     spares-2        spares-3
==========================================  ==============  ==============  ==============
gcell edges over the adjusted capacity      1,146           1,425           1,385
setup WNS at global route, 10 ns            -0.115 ns       -0.340 ns       -0.347 ns
setup WNS routed, 10 ns (flow)              +0.100 ns       -0.151 ns       +0.053 ns
hold WNS routed, ff (flow)                  +0.085 ns       +0.060 ns       +0.036 ns
trace bank 0 pin against lane 0, ss         -0.22 ns        -0.34 ns        -0.17 ns
cell area after the tree stage              527,850 um2     n/a             536,660 um2
routed cell area                            536,729 um2     529,478 um2     547,116 um2
hold buffers                                1,159           1,313           1,358
==========================================  ==============  ==============  ==============

The routed cell area is 10,400 um2 above release 1.3's, of which the spares
are 3,786 um2. Between spares-1 and spares-3, whose netlists and global
placements are the same, the routed cell area moved from 540,984 um2 to
529,478 um2 and 547,116 um2, and the area after the tree stage from
520,256 um2 (spares-1) to 536,660 um2 (spares-3). In all three the tree
alone left setup at -1.40 ns at ss, against -0.57 ns in release 1.3, before
the stage's repair. Where spares-3 spent the area over spares-1 was not
traced: spares-1's databases were overwritten by the later runs. The placed
utilization, which the floorplan window holds, is 47.03% with spares in all
three. The spare flops' arrival against their neighbours, -0.09 to
+0.07 ns at ss, shows that none of them took a branch of its own.
