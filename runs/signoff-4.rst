signoff-4: the closure changes, judged whole
=============================================

``make signoff`` at commit 736c19c rebuilt the block from synthesis to the GDS
with the changes of runs extract-1, clock-1 and eco-2, the SRAM inputs held to
0.5 ns and buffered in front of their pins, and the notch obstructions
replaced, then ran the whole sign-off and the project's own checks in 15 min
20 s. Every check passed but one::

    SIGNOFF FAIL saft (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail cell_area_um2: 5.3686e+05, recorded as 5.5029e+05 (within 1.1e+04)
    fail wire_length_um: 2.324e+06, recorded as 2.3937e+06 (within 4.79e+04)

The record check compares the run's figures with ``runs/signoff.csv`` of
signoff-3: the layout now has 2.4% less cell area and 2.9% less wire, so the
record must be renewed by a run with ``--record``. The project's own checks
gave 6 passed, 1 failed, the one being sign-off itself: utilization 47.03%
placed and 50.33% routed, hold buffers 2.82% of the cell area, no cell off
the approved list, and the four-state and scan-shift simulations.

==============================  ==============  ==============  ==============
Slack (ns)                      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==============================  ==============  ==============  ==============
setup, func                     +0.311          +4.09           +5.10
hold, func                      +0.425          +0.190          +0.099
setup, shift                    +7.71           +10.19          +11.18
hold, shift                     +0.425          +0.190          +0.099
==============================  ==============  ==============  ==============

Worst paths (``scripts/signoff_paths.py``), in each mode:

===========  ==========  =================================================  ==================================
Check        Slack (ns)  Path                                               What makes it up
===========  ==========  =================================================  ==================================
setup, ss    +0.311      u_trace2.p0_rdata[0] to u_lane[4] product_low_18   10.83 ns of cells (SRAM read
                                                                            register 1.06), clock skew -0.64
setup, ss    +0.376      u_fit right[1] to u_multiplier high_low[28]        11.13 ns of cells (fa_2 1.19),
                                                                            clock skew -0.49
setup, ss    +0.380      u_lane[2] t_tx_15[2] to u_trace1 SRAM              11.38 ns of cells (fa_2 0.93),
                                                                            clock skew -0.43
hold, ff     +0.099      smp_data[51] to u_capture_adc push_data[51]        0.17 ns through the input buffer,
                                                                            hold time -0.05
hold, ff     +0.110      smp_data[38] to u_capture_adc push_data[38]        0.20 ns
hold, ff     +0.113      smp_data[29] to u_capture_adc push_data[29]        0.19 ns
shift setup  +7.705      u_fifo storage[1][3] to rd_data[3] (bound)         4.35 ns of cells (or3b_2 1.60)
shift hold   +0.099      as in function mode
===========  ==========  =================================================  ==================================

The ``core_rst_n`` bound to ``u_adc_reset_sync``, which limited signoff-3 at
+0.550 ns, now has +1.304 ns, since its budget follows the clock's mean
insertion delay (4.58 ns at ss against 5.49).

Setup at ss is 0.24 ns less than signoff-3's +0.550 ns, which was that reset
bound. The core_clk paths of signoff-3 had +0.592 ns at best. The three worst
now carry 0.43 to 0.64 ns of clock skew against the capture register, as the
tree built from clkbuf_4 and clkbuf_8 pads some branches by 1.5 ns more than
others, and the SRAM input paths have a buffer more. Hold at ff is 5 ps less
than signoff-3's +0.104 ns, on the same kind of path (a sample input into its
capture register through the input buffer). The eco stage keeps 0.05 ns of
hold, and the earlier stages repair to 0.10 ns on estimated wires (eco-2).

==================================  ============================================
Figure                              Value
==================================  ============================================
core_clk insertion delay            4.58 ns at ss, 1.63 ns at ff, skew 0.32 and
                                    0.13 ns (clock-1)
clock slew at tt                    118 ps, limit 150 ps
worst SRAM input slew, ss           0.333 ns at ``u_curve1.u_macro/addr0[7]``,
                                    flow's limit 0.5 ns (sign-off's 1.5 ns)
IR drop                             VGND 1.16%, VPWR 1.49% (23.8 mV), limit 3%
power, workload at ss               120.3 mW (estimate: about 96 mW is the
                                    assumed 10 mW per SRAM)
cell area, wire length              536,857 um2, 2.324 m
DRC, LVS, router markers, antennas  0, 0, 0, 0
coverage, mutants                   100% lines, 99.7% branches; 28 of 30,
                                    20 of 20 in control logic
==================================  ============================================

Worst input slew of each SRAM port at ss, from the routed report on the same
extraction, and the distance of each pin's driver:

=================  ==========  ==========  ====================
Macro              port 0      port 1      farthest driver (um)
=================  ==========  ==========  ====================
u_curve0           0.280 ns    0.283 ns    200 / 125
u_curve1           0.333 ns    0.115 ns    280 / 30
u_curve2           0.292 ns    0.188 ns    212 / 147
u_curve3           0.263 ns    idle        218 / tied
u_trace0           0.132 ns    0.197 ns    52 / 150
u_trace1           0.187 ns    0.244 ns    129 / 65
u_trace2           0.232 ns    0.275 ns    167 / 90
=================  ==========  ==========  ====================

Of the 330 SRAM inputs with a driver other than a tie cell, 206 have it within
60 um, 39 within 100 um, 74 within 200 um and 11 further. The inputs on the
west faces of the curve SRAMs face the core edge or the 40 um channel between
the two curve columns, and the channels under the curve rows hold the read
registers' regions, so their buffers land 100 to 280 um away. The slews stay
under 0.34 ns.
