power-1: the logic and clock power of release 1.1
=================================================

This record takes apart the power of release 1.1 (commit 07352ff), sign-off
run release-2, so that the power levers of release 1.2 can be chosen from it.
Sign-off computes the power of every leaf instance at ss_100C_1v60 on the
final netlist and its extracted parasitics, with the activity of the bench's
workload run at 12.5 ns, in which ``core_clk`` toggles 1.6e8 times a second
(two toggles a cycle). No new tool run was made. Every figure below was
computed from the outputs of run release-2 by ``scripts/power_split.py``::

    python3 scripts/power_split.py SIGNOFF_DIR LAYOUT_DIR

SIGNOFF_DIR is sign-off's run folder of the configuration
``saft_channel_offset`` (``build/signoff/saft_channel_offset`` in the release
checkout), from which the script reads ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl``. LAYOUT_DIR is the ECO
layout's folder (``build/eco/layout``), from which it reads the final netlist
``final.v`` and the clock reports ``clock_slow.rpt`` and ``clock_fast.rpt``.
The clock reports were written by ``make eco-clock-report`` in the same
checkout after run release-2's commands. The script exits with 1 when any of
its group sums lies more than 0.5% from sign-off's figure, and it ended::

    PASS every group within 0.5% of sign-off's figure

Power split
-----------

=======================================  ===========  ======================================
Figure                                   mW           Note
=======================================  ===========  ======================================
power_mw                                 120.367      internal 40.157, switching 9.799,
                                                      leakage 0.411
macro_power_mw                           95.728       25.728 from the macros' own rows,
                                                      70.000 added by sign-off
logic power (power_mw - macro_power_mw)  24.639
clock_power_mw                           8.068
sequential_power_mw                      11.117
combinational_power_mw                   5.454
release 1.2 target, logic power          at most      85% of release 1.1, a cut of 3.696
                                         20.943
release 1.2 target, clock_power_mw       at most      75% of release 1.1, a cut of 2.017
                                         6.051
=======================================  ===========  ======================================

The 123,783 rows of the power table add up to 50.367 mW, and the internal,
switching and leakage figures are those of the table alone. Sign-off adds the
10 mW per SRAM macro of ``[power.macro_mw]`` in the configuration's limits
(seven macros, 70.000 mW) to both power_mw and macro_power_mw, so
macro_power_mw is not the sum of the macro rows of the table. The seven rows
give 3.088 to 3.103 mW for each curve SRAM and 4.445 to 4.447 mW for each
trace SRAM. The logic power is taken with report.json's macro_power_mw, the
70 mW included, so it equals the sum of the clock, sequential and
combinational groups.

The script classes a cell as clock when its clock input lies on a net traced
from ``core_clk`` or ``adc_clk``, as sequential when it is a flip-flop or
latch, and as combinational otherwise. Fill, decap and tap rows (0.156 uW) are
combinational. The groups agree with sign-off's figures:

==============  =============  ===========  ========  =========  =======  =======
Group           sign-off (mW)  script (mW)  internal  switching  leakage  cells
==============  =============  ===========  ========  =========  =======  =======
clock           8.068          8.068        3.242     4.814      0.012    1,352
sequential      11.117         11.117       9.522     1.487      0.108    7,084
combinational   5.454          5.454        1.863     3.392      0.199    115,340
==============  =============  ===========  ========  =========  =======  =======

Classing the clock group by name (``clkbuf_*``, ``sram_clock_*``,
``clock_root_*`` and the clock gates) gives 0.011% less. It misses
``antload63`` and ``antload64`` (0.453 and 0.442 uW), two inv_2 cells that
hang on ``core_clk`` nets without an output, which sign-off counts as clock.
The layout has no ``clock_root_*`` cell.

Units
-----

The register and clock gate names keep their unit prefix. Combinational cells
carry flat names after synthesis, so they cannot be assigned to units by
name and are given as one row. The share of a unit counts its registers, its
clock gate and the buffers below its gate, against the logic power of
24.639 mW.

==========================  =========  =====  ==========  =========  ==========  =======  =====
Unit                        Registers  Gated  Registers   Gate (uW)  Below gate  Total    Share
                                              (mW)                   (mW)        (mW)
==========================  =========  =====  ==========  =========  ==========  =======  =====
u_fit                       2,113      2,113  3.567       3.0        1.493       5.063    20.5%
u_time[0] to u_time[6]      2,331      2,331  3.028       17.9       1.920       4.966    20.2%
u_lane[0] to u_lane[5]      600        600    0.869       17.3       0.759       1.645    6.7%
u_fifo                      693        0      0.984                              0.984    4.0%
u_recip                     273        0      0.794                              0.794    3.2%
u_curve0 to u_curve3        224        0      0.662                              0.662    2.7%
u_tree                      107        98     0.201       2.5        0.082       0.285    1.2%
u_capture_adc               74         0      0.268                              0.268    1.1%
u_trace0 to u_trace2        72         0      0.241                              0.241    1.0%
u_seq                       91         0      0.237                              0.237    1.0%
u_flags_8, _15, _19         57         0      0.140                              0.140    0.6%
u_capture                   99         99     0.046       2.1        0.026       0.074    0.3%
u_decode                    342        320    0.063       1.8        0.006       0.070    0.3%
u_core_reset_sync           2          0      0.005                              0.005    0.0%
u_adc_reset_core_sync       2          0      0.005                              0.005    0.0%
u_adc_reset_sync            2          0      0.003                              0.003    0.0%
adc_run_last, frame_busy    2          0      0.005                              0.005    0.0%
ungated clock trees                                                              3.738    15.2%
combinational cells                                                              5.454    22.1%
total                       7,084                                                24.639   100%
==========================  =========  =====  ==========  =========  ==========  =======  =====

The seven time units differ little in their registers (0.422 to 0.444 mW) and
more in their subtrees (0.214 mW below u_time[4]'s gate, 0.351 mW below
u_time[5]'s). The lanes' registers take 0.128 to 0.160 mW and their subtrees
0.092 to 0.159 mW. u_decode and u_tree each keep a few registers off their
gate (22 and 9). The ungated clock trees are the ``core_clk`` tree above the
gates with the SRAM clock-pin buffers, and the ``adc_clk`` tree.

Clock tree
----------

The script reads the final netlist, which has the same cells and connections
as sign-off's own export of the layout, and follows each clock from its port.
A buffer or inverter is followed from its input A to its output, and a clock
gate from CLK to GCLK, where a new subtree starts. Each tree cell is thereby
placed in the ungated tree of its clock or below exactly one gate, whatever its
name. A buffer that drives an SRAM clock pin is an SRAM clock-pin buffer, one
that drives no further buffer is a leaf buffer (its loads are registers or
clock gates), and the rest are the root and branches. The trace reaches the
7,084 registers and 14 SRAM clock pins and nothing else. It counts 1,231
buffers on ``core_clk`` and 102 on ``adc_clk``, as the clock report does.

=====================================  ========  ========  =============  =====  =====
Part                                   clkbuf_4  clkbuf_8  Other cells    mW     Share
=====================================  ========  ========  =============  =====  =====
core_clk root                          0         1                        0.038  0.5%
core_clk branches above the gates      155       61                       1.805  22.4%
core_clk leaf buffers above the gates  22        74                       1.140  14.1%
SRAM clock-pin buffers                 0         14                       0.238  2.9%
antenna-load inverters                                     2 inv_2        0.001  0.0%
clock gates                                                13 sdlclkp_1,  0.045  0.6%
                                                           3 sdlclkp_2,
                                                           1 sdlclkp_4
branches below the gates               49        237                      1.683  20.9%
leaf buffers below the gates           251       367                      2.603  32.3%
adc_clk root                           0         1                        0.010  0.1%
adc_clk branches                       0         17                       0.151  1.9%
adc_clk leaf buffers                   82        2                        0.354  4.4%
total                                  559       774       19             8.068  100%
=====================================  ========  ========  =============  =====  =====

The ungated ``core_clk`` tree (root, branches, leaves, SRAM clock-pin buffers
and the two inverters) takes 3.222 mW, 39.9% of the clock power, and runs
every cycle. The subtrees below the gates take 4.286 mW (53.1%), the gates
themselves 0.045 mW and the ``adc_clk`` tree 0.516 mW (6.4%). Of the 216
branch buffers above the gates, 143 drive a single load and take 0.745 mW.
Below the gates, 26 of 286 do so (0.069 mW), and none on ``adc_clk``.

The tree builder's names agree with the trace on the subtree of every buffer
except the six leaf buffers that the channel-offset ECO cloned below
u_decode's gate (``clkbuf_leaf_eco_offset_0`` to ``_5``). Fourteen buffers
named ``clkbuf_leaf_*_core_clk`` drive further buffers above the gates and
count as branches here.

Clock gates
-----------

Every gate is the cell ``<unit>.u_clock_gate.u_cell``. The share of workload
cycles in which a gate is open is the toggle rate of its GCLK pin divided by
that of its CLK pin, which is ``core_clk``'s at every gate. The GATE pin's
duty is given beside it.

=========  =========  ======  =========  =========  =========  =========  ==========
Gate       Cell       Open    GATE duty  Registers  Registers  Buffers    Below gate
                                                    (mW)       below      (mW)
                                                               (4 / 8)
=========  =========  ======  =========  =========  =========  =========  ==========
u_fit      sdlclkp_1  54.82%  54.81%     2,113      3.567      0 / 166    1.493
u_time[0]  sdlclkp_1  35.75%  35.75%     333        0.444      12 / 47    0.255
u_time[1]  sdlclkp_1  35.75%  35.75%     333        0.430      10 / 49    0.282
u_time[2]  sdlclkp_1  35.75%  35.75%     333        0.433      43 / 22    0.246
u_time[3]  sdlclkp_1  35.75%  35.75%     333        0.422      5 / 51     0.277
u_time[4]  sdlclkp_1  35.75%  35.75%     333        0.425      29 / 26    0.214
u_time[5]  sdlclkp_1  35.75%  35.75%     333        0.442      42 / 43    0.351
u_time[6]  sdlclkp_1  35.75%  35.75%     333        0.432      12 / 48    0.294
u_lane[0]  sdlclkp_1  35.75%  35.75%     100        0.160      22 / 13    0.159
u_lane[1]  sdlclkp_1  35.75%  35.75%     100        0.155      18 / 14    0.138
u_lane[2]  sdlclkp_1  35.75%  35.75%     100        0.138      18 / 17    0.144
u_lane[3]  sdlclkp_2  35.75%  35.75%     100        0.150      24 / 10    0.131
u_lane[4]  sdlclkp_4  35.75%  35.75%     100        0.138      5 / 14     0.092
u_lane[5]  sdlclkp_2  35.75%  35.75%     100        0.128      17 / 9     0.096
u_tree     sdlclkp_1  35.75%  35.75%     98         0.179      16 / 6     0.082
u_capture  sdlclkp_2  9.21%   9.21%      99         0.046      6 / 14     0.026
u_decode   sdlclkp_1  0.49%   0.49%      320        0.009      21 / 55    0.006
total                                    5,561      7.697      300 / 604  4.286
=========  =========  ======  =========  =========  =========  =========  ==========

The 1,523 registers without a gate are clocked in every cycle of their clock.
The Q pin's toggle rate over the register's own clock cycles shows how often
each one changes. A register is counted as rare when its Q changes in fewer
than 1 cycle in 100, those that never change included.

========================  ========  =========  =====  ===========  =====  =====  ========
Unit                      Clock     Registers  mW     Q changes    Rare   Rare   Never
                                                      per cycle           (mW)   changing
========================  ========  =========  =====  ===========  =====  =====  ========
u_recip                   core_clk  273        0.794  0.0834       111    0.273  42
u_fifo write side         adc_clk   602        0.755  0.0060       586    0.729  7
u_curve0 to u_curve3      core_clk  224        0.662  0.0532       74     0.191  12
u_capture_adc             adc_clk   74         0.268  0.4926       1      0.002  0
u_trace0 to u_trace2      core_clk  72         0.241  0.1656       0      0.000  0
u_seq                     core_clk  91         0.237  0.0197       77     0.189  44
u_fifo read side          core_clk  91         0.230  0.0207       9      0.022  0
u_flags_8, _15, _19       core_clk  57         0.140  0.0002       57     0.140  0
u_decode                  core_clk  22         0.054  0.0007       22     0.054  5
u_tree                    core_clk  9          0.022  0.0002       9      0.022  0
u_core_reset_sync         core_clk  2          0.005  0.0001       2      0.005  0
u_adc_reset_core_sync     core_clk  2          0.005  0.0001       2      0.005  0
adc_run_last, frame_busy  core_clk  2          0.005  0.0001       2      0.005  0
u_adc_reset_sync          adc_clk   2          0.003  0.0002       2      0.003  0
total                               1,523      3.419               954    1.641  110
========================  ========  =========  =====  ===========  =====  =====  ========

The rare registers by signal, largest first::

    u_fifo.storage                                 584    0.726
    u_flags_8.taps                                  24    0.059
    u_flags_15.taps                                 21    0.052
    u_recip.x_out                                   12    0.030
    u_seq.x                                         12    0.030
    ...
    67 other signals                               217    0.538

The FIFO's storage words alone are 584 registers and 0.726 mW on ``adc_clk``,
and the registers of the FIFO's write side change in 6 cycles in 1,000 on
average. The D pins of the curve and trace registers toggle 0.33 times a
cycle against 0.05 and 0.17 for their Q pins, because they take the SRAM read
data, which changes between clock edges in the workload run. Q is therefore
used throughout.

Registers behind an open gate can also hold their value. The script counts
those whose Q changes on fewer than 1 in 100 of the edges that reach them::

    gate                                  registers  Q per edge, mean  held (below 0.01)  held (mW)
    u_fit.u_clock_gate.u_cell                  2113            0.2257                751      1.023
    u_time[3].u_unit.u_clock_gate.u_cell        333            0.2519                 69      0.061
    u_decode.u_clock_gate.u_cell                320            0.0206                157      0.004
    u_tree.u_clock_gate.u_cell                   98            0.4798                  0      0.000
    1481 held registers, 1.528 mW; by signal, registers and mW
      u_fit.u_datapath.fixed                         108    0.147
      u_fit.u_datapath.det                            54    0.073
      u_fit.u_datapath.a                              45    0.061
      u_fit.u_datapath.b                              45    0.061

The other time units hold 62 to 68 registers each (0.055 to 0.060 mW), the
lanes 13 to 18 (0.012 to 0.016 mW) and u_capture 13 (0.003 mW).

Insertion delay
---------------

``flow/clock_report.tcl`` times one corner a session on parasitics extracted
as sign-off extracts them and cuts the path to the median register into
parts. From the ss report::

    core_clk slow     6406 registers      mean  4.601  least  4.519  largest  4.973  skew  0.454
    core_clk slow    registers by buffer levels: 11: 431 12: 3256 13: 610 14: 1031 15: 710 16: 311 17: 52 18: 5
    core_clk slow    1231 tree buffers and inverters
      median register u_time[4].u_unit.tangent_low_7[2]$_DFF_P_/CLK
        parts: pin to root 0.037, root 0.474, trunk 0.000, branches 1.881, padding 0.462, gates 0.277, below gates 1.449, leaf wire 0.000, total 4.580

==========================  ===========  ===========  ==========  ==========
Figure (ns)                 core_clk ss  core_clk ff  adc_clk ss  adc_clk ff
==========================  ===========  ===========  ==========  ==========
registers                   6,406        6,406        678         678
mean insertion              4.601        1.638        2.004       0.724
skew                        0.454        0.167        0.043       0.022
buffer levels               11 to 18     11 to 18     5           5
median register's levels    12           14           5           5
pin to root                 0.037        0.015        0.038       0.015
root                        0.474        0.180        0.328       0.121
trunk                       0.000        0.000        0.491       0.180
branches                    1.881        0.516        1.145       0.405
padding                     0.462        0.147        0.000       0.000
clock gate                  0.277        0.087        0.000       0.000
below the gate              1.449        0.688        0.000       0.000
leaf wire                   0.000        0.000        0.001       0.001
total                       4.580        1.633        2.003       0.723
==========================  ===========  ===========  ==========  ==========

The median register is u_time[4]'s ``tangent_low_7[2]`` at ss and u_lane[3]'s
``t_rx_15[13]`` at ff, so the two ``core_clk`` columns are different paths.
The latest register at both corners is ``u_decode.channel_offset[5][7]``
(4.973 ns at ss, 2.948 ns of it below u_decode's gate). At ss the median SRAM
clock pin, ``u_trace0.u_macro/clk1``, is reached at 4.779 ns with 0.664 ns of
padding and no gate.

What pays
---------

Release 1.2 needs 2.017 mW off the clock group and 3.696 mW off the logic
power, so the clock cut alone is 54.6% of the logic cut. The clock parts that
run in every cycle pay first. The ungated ``core_clk`` tree is the largest of
them, and its single-load branch buffers are where shorter balancing chains
would save. The subtrees below u_fit's and the time units' gates come next,
and they save in proportion to how much less often their gates open. Among
the registers clocked in every cycle, the FIFO's storage words are the one
large group that rarely changes, so a write gate for each storage word on
``adc_clk`` is the new gate most worth adding. Most of the held registers
behind an open gate lie in ``u_fit.u_datapath``, which makes a finer gate
there the next candidate. u_decode, the flag taps, the reset synchronisers and
the gate cells themselves are too small to be worth a change. The rare and
held registers take 3.169 mW together, less than the logic cut even if gating
stopped all of it, so the clock tree must give its own share as well.

Not measured and inconsistent
-----------------------------

* The power table gives one figure per instance, so a register's internal
  power is not split between its clock pin and its data. What a new gate
  would save on the rare and held registers was therefore not measured, and
  their power is only an upper bound on it.
* Glitch power was not measured. The activity comes from a run without cell
  delays, as sign-off notes.
* Power was measured at ss_100C_1v60 only. It was not measured at tt or ff.
* The SRAM macros' power is an estimate. Their rows come from the macros'
  Liberty views, and the 70 mW that sign-off adds is an assumed figure for IR
  drop, not a measurement.
* A single-load branch buffer is not the clock report's padding, whose test
  also needs the next stage within 50 um. The placement was not read, so how
  much of the 0.745 mW is padding by that test was not measured.
* Classing the clock group by cell names leaves out the two antenna-load
  inverters. No ``clock_root_*`` cell exists in this layout, 14
  ``clkbuf_leaf_*`` buffers are branches by the trace, and the six ECO leaf
  buffers do not carry their subtree's net name.
* power_mw and macro_power_mw each contain the 70 mW that the table does not,
  while the internal, switching and leakage figures leave it out.
* The curve and trace registers' D pins toggle far more often than their Q
  pins. The extra toggles are changes of the SRAM read data between clock
  edges, which are never captured.
