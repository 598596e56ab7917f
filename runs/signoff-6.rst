signoff-6: the first whole sign-off of release 1.2
==================================================

Release 1.2 is a new implementation of release 1.1's function from the RTL,
with two new clock gates (the sample FIFO's storage and the front of the
frame pipeline), the outline and pins of release 1.1, and the tree builder's
clock tree. ``signoff run signoff/saft.toml -j 8 --record`` judged the layout
built by ``make gds views clock-report`` with the flow of commit f5f6018, and wrote
its figures to ``runs/signoff.csv``. It ended::

    OPEN  goals        4 of 7 items passed
            fail logic_power_mw: 22.212 (at most 20.943) [open: ...]
            fail clock_power_mw: 7.013 (at most 6.051) [open: ...]
            fail setup_slack_func_ss_100C_1v60_ns: 0.12054 (at least 0.25) [open: ...]
    SIGNOFF OPEN saft (not signed off): 28 passed; open: rebuilt, goals;
      not applicable: frozen, levels, faults, record

Every locked limit is met in both modes at every corner. What stays open is
the rebuilt check of the abstract, whose antenna figures differ while every
other line equals release 1.1's (``make abstract-check``), and three of the
release's goals. The earlier run of the same flow (r12-a, not kept) had failed
on the bench's thirteenth run, which sign-off does not allow, and on the
``test_mode`` net 0.37 ns over the slew limit; the gates cases moved to an
extra bench and ``make gates``, and the eco stage now repairs the test
controls' nets.

==============================================  ===================  ===================
Figure                                          Release 1.1          Release 1.2
                                                (release-2)          (signoff-6)
==============================================  ===================  ===================
logic power (power less macros), mW             24.64                22.21
clock network, mW                               8.07                 7.01
sequential, mW                                  11.12                9.81
combinational, mW                               5.45                 5.39
core_clk mean insertion, ss / ff, ns            4.601 / 1.638        4.922 / 1.754
core_clk register skew, ss / ff, ns             0.454 / 0.167        0.457 / 0.162
port-register skew, ss, ns                      0.371                0.126
setup func ss / shift ss, ns                    +0.256 / +7.705      +0.121 / +7.294
hold func ff / shift ff, ns                     +0.055 / +0.055      +0.112 / +0.112
hold func ss, ns                                +0.345               +0.472
cell area, um2                                  539,654              538,179
hold buffers, share of cell area                2.88%                3.45%
utilization of the free L area, placed/routed   50.55% / 50.59%      46.93% / 50.45%
static IR drop, VPWR / VGND                     1.49% / 1.16%        1.48% / 1.16%
clock buffers, core_clk / adc_clk               1,231 / 102          1,129 / 85
core_clk buffer levels to a register            11 to 18             13 to 20
clock gates                                     17                   19
==============================================  ===================  ===================

Release 1.1's power and clock figures are run power-1's, its clock levels and
buffers from its clock report. Release 1.2's power split is
``scripts/power_split.py`` on this run's outputs, which matched sign-off's
groups to 0.001%. Release 1.1's placed utilization is that of its ECO, on
release 1.0's placement.

The two gates did what run power-1 said they would: the FIFO's storage words
now take 0.077 mW (0.726 mW), open in 9% of the ``core_clk`` cycles, and the
sequencer, reciprocal and flag lines take 0.489 mW behind the frame gate
(1.171 mW), open in 35.75% of the cycles as the time units' gates are. The
``adc_clk`` tree fell from 0.516 to 0.204 mW and the ``core_clk`` tree above
the gates from 3.222 to 2.633 mW. The clock network still holds 0.718 mW in
119 single-load branch buffers that balance the tree, and the fit's rotating
sums and register file, which move on every edge while the fit runs, are
3.56 mW as before, so both power goals are missed.

The worst paths, from ``scripts/signoff_paths.py``::

    func setup at ss_100C_1v60
      +0.120 ns  u_lane[0].u_unit.t_tx_15[1]$_DFF_P_ -> u_trace0.u_macro (core_clk)
          data path 11.44 ns in 26 stages (largest fa_2 _35469_/SUM 0.96), clock skew -0.51 ns, setup time -0.10 ns
      +0.201 ns  u_lane[1].u_unit.t_rx_15[3]$_DFF_P_ -> u_trace0.u_macro (core_clk)
          data path 11.58 ns in 23 stages (largest fa_2 _35510_/SUM 0.98), clock skew -0.42 ns, setup time -0.10 ns
    func hold at ff_n40C_1v95
      +0.112 ns  u_recip.product_high_4[3]$_DFF_P_ -> u_fit.u_datapath.registers[6][1]$_DFF_P_ (core_clk)
          data path 0.22 ns in 1 stages, clock skew +0.22 ns, hold time -0.07 ns

The lane's read select into trace bank 0 loses half a nanosecond to the skew
between the lane's gated registers and the bank's clock pin, which is why
setup at ss stays under the +0.25 ns goal. Hold at ff rose to +0.112 ns, but
the hold buffers rose to 3.45% of the cell area: most go in at global route,
where the clock nets detoured round the crowded channels read 0.8 ns of skew.
