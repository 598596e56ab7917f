signoff-8: release 1.2 with the setup goal met
===============================================

The flow of commit 8fb5f7a repairs hold on the routed wires (run signoff-7),
clocks the trace banks one buffer after their read registers and repairs at
high effort (run setup-1). ``make gds views clock-report`` built the layout
(from the synthesis and placement of signoff-6, which the flow's content
stamps kept), and ``signoff run signoff/saft.toml -j 8 --record`` judged it
in 991 s in the main checkout and wrote its figures to ``runs/signoff.csv``.
It ended::

    OPEN  goals        5 of 7 items passed
            fail logic_power_mw: 21.861 (at most 20.943) [open: ...]
            fail clock_power_mw: 6.7965 (at most 6.051) [open: ...]
    SIGNOFF OPEN saft (not signed off): 28 passed; open: rebuilt, goals;
      not applicable: frozen, levels, faults, record

Every locked limit is met in both modes at every corner, and the lock check
passed. The setup goal (+0.340 ns against +0.25 ns) and the cell-area goal
(537,304 um2 against 539,654 um2) are met. Open stay the two power goals and
the abstract's antenna figures (``rebuilt``); the record check does not
apply to the run that writes the file. The same layout, built in an
experiment checkout, had given the same figures before this run.

Release 1.1 against release 1.2
-------------------------------

==============================================  ===================  ===================
Figure                                          Release 1.1          Release 1.2
                                                (release-2)          (signoff-8)
==============================================  ===================  ===================
logic power (power less macros), mW             24.64                21.86
clock network, mW                               8.07                 6.80
sequential, mW                                  11.12                9.77
combinational, mW                               5.45                 5.29
power, mW (with 70 mW assumed for the SRAMs)    120.37               117.59
core_clk mean insertion, ss / ff, ns            4.601 / 1.638        4.871 / 1.740
core_clk register skew, ss / ff, ns             0.454 / 0.167        0.658 / 0.244
port-register skew, ss, ns                      0.371                0.111
setup func ss / shift ss, ns                    +0.256 / +7.705      +0.340 / +7.319
hold func ff / shift ff, ns                     +0.055 / +0.055      +0.048 / +0.048
hold func ss, ns                                +0.345               +0.219
cell area, um2                                  539,654              537,304
hold buffers, share of cell area                2.88%                1.68%
utilization of the free L area, placed/routed   50.55% / 50.59%      46.93% / 50.37%
static IR drop, VPWR / VGND                     1.49% / 1.16%        1.47% / 1.16%
clock buffers, core_clk / adc_clk               1,231 / 102          1,135 / 85
core_clk buffer levels to a register            11 to 18             13 to 20
clock gates                                     17                   19
==============================================  ===================  ===================

Release 1.1's power figures are run power-1's, its clock levels and buffers
from its clock report. Release 1.2's power split is ``scripts/power_split.py``
on this run's outputs, which matched sign-off's groups within 0.5%; the hold
buffers and utilization are ``scripts/hold_buffers.py`` and
``scripts/utilization.py`` on the routed DEF, and the clock figures
``make clock-report`` on sign-off's extraction.

Where the power is
------------------

Of the 6.80 mW of clock power, 2.63 mW runs in every cycle above the gates:
the root and branches (1.70 mW, of which 125 single-load buffers that
balance the gated branches take 0.74 mW), the leaf buffers of the ungated
registers (0.70 mW), the SRAM clock-pin buffers (0.23 mW) and the gates
themselves (0.05 mW). Below the gates run 3.92 mW, open in 35.8% (frames) to
54.8% (the fit) of the cycles. The fit's registers and the tree below its gate
take 4.93 mW and the time units' 4.60 mW of the 21.86 mW.

Paths
-----

``scripts/signoff_paths.py`` on this run::

    func setup at ss_100C_1v60
      +0.340 ns  u_lane[1].u_unit.t_tx_15[4]$_DFF_P_ -> u_trace0.u_macro (core_clk)
          data path 11.63 ns in 23 stages (largest fa_2 _35510_/SUM 1.05), clock skew -0.23 ns, setup time -0.10 ns
      +0.440 ns  u_lane[0].u_unit.t_tx_15[1]$_DFF_P_ -> u_trace0.u_macro (core_clk)
          data path 11.40 ns in 26 stages (largest fa_2 _35469_/SUM 1.15), clock skew -0.22 ns, setup time -0.10 ns
      +0.498 ns  u_curve1.p1_rdata[4]$_DFF_P_ -> u_time[3].u_unit.step_11[12]$_DFF_P_ (core_clk)
          data path 10.18 ns in 30 stages (largest fa_2 _46091_/SUM 0.91), clock skew -1.08 ns, setup time -0.45 ns
    func hold at ff_n40C_1v95
      +0.048 ns  u_curve1.p1_rdata[11]$_DFF_P_ -> u_curve3.p0_rdata[10]$_DFF_P_ (core_clk)
          data path 0.25 ns in 1 stages, clock skew +0.32 ns, hold time -0.14 ns

The trace banks' clock pins now lie 0.16 to 0.27 ns after their registers,
which cut the skew against the lanes' read selects from 0.51 to 0.23 ns. The
curve banks' read registers are the latest sinks of the tree, 0.54 ns after
the register mean at ss, on leaf nets routed round the crowded channels
beside the curve SRAMs. That costs their paths into the time units 1.08 ns of
skew, and it is most of the register skew of 0.66 ns, which misses its
target of 0.30 ns by more than in release 1.1.
