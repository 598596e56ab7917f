release-2: release 1.1
======================

Release 1.1 is commit 07352ff. It was cloned into a new checkout with an empty
build folder on a 15-core machine, and these commands were run there in turn,
with the default thread counts (``SIGNOFF_JOBS`` 8, ``PNR_THREADS`` and
``SYNTH_THREADS`` 4):

===============================================================  ===========  ====
Command                                                          Time         Exit
===============================================================  ===========  ====
``make signoff``                                                 20 min 13 s  0
``make views``                                                   42 s         0
``signoff run signoff/saft_channel_offset.toml --release -j 8``  8 min 28 s   0
``make ci``                                                      3 min 3 s    0
===============================================================  ===========  ====

``make signoff`` rebuilt release 1.0 from synthesis to the GDS, and its
``final.def`` equals release 1.0's (run release-1) byte for byte. It then
synthesized the patched RTL, ran the channel-offset ECO on the 1.0 database,
and signed off both layouts, each with the project's own checks. Its
``build/eco/layout/final.def`` equals the layout of run eco-offset-1 byte
for byte. It ended::

    SIGNOFF PASS saft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    saft: 7 passed, 0 failed
    SIGNOFF PASS saft_channel_offset: 30 passed; not applicable: lock, rebuilt, levels, faults
    saft_channel_offset: 8 passed, 0 failed
    15 passed, 0 failed

The two sign-offs took 8 min 2 s and 8 min 34 s; the ECO's layout stages took
1 min 32 s. The lock check had nothing to compare in this checkout, which has
no lock folder beside it, and reads N/A; it passes in the working checkout and
in CI. The release run on the ECO layout ended::

    PASS  frozen       6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS saft_channel_offset: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared each configuration's figures with its own rows of
``runs/signoff.csv`` and found all within their bounds.

==============================  ==============  ==============  ==============
Release 1.1 slack (ns)          ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==============================  ==============  ==============  ==============
setup, func                     +0.256          +3.87           +5.07
hold, func                      +0.345          +0.088          +0.055
setup, shift                    +7.71           +10.19          +11.18
hold, shift                     +0.345          +0.088          +0.055
==============================  ==============  ==============  ==============

The worst paths, as ``scripts/signoff_paths.py`` gives them::

    func setup at ss_100C_1v60
      +0.256 ns  u_decode.x_step[3]$_DFFE_PP_ -> u_decode.state[0]$_DFF_P_ (core_clk)
          data path 11.21 ns in 21 stages (largest fa_2 _36302_/SUM 1.15), clock skew -0.53 ns, setup time -0.26 ns
      +0.296 ns  u_trace2.p0_rdata[0]$_DFF_P_ -> u_lane[4].u_unit.product_low_18[15]$_DFF_P_ (core_clk)
      +0.345 ns  u_decode.x_step[3]$_DFFE_PP_ -> u_decode.cmd_ready$_DFF_P_ (core_clk)
    func hold at ff_n40C_1v95
      +0.055 ns  u_lane[3].u_unit.t_tx_15[15]$_DFF_P_ -> u_decode.channel_offset[2][8]$_DFFE_PP_ (core_clk)
          data path 0.33 ns in 2 stages, clock skew +0.30 ns, hold time -0.06 ns
      +0.070 ns  u_lane[2].u_unit.tx_ok_15$_DFF_P_ -> u_decode.channel_offset[3][3]$_DFFE_PP_ (core_clk)
      +0.071 ns  u_lane[1].u_unit.t_tx_15[2]$_DFF_P_ -> u_decode.channel_offset[5][1]$_DFFE_PP_ (core_clk)
    SRAM inputs with a view limit of their own, func at ss_100C_1v60
      0.332 ns  u_curve1.u_macro/addr0[7]

==================================  ============================================
Release 1.1 figure                  Value
==================================  ============================================
die area                            4,095,258 um2, kept from release 1.0
cells added, removed, moved         251, 18, 0 (goals 251, 18, at most 0)
cell area, wire length              539,654 um2, 2.362 m
core_clk port-register skew at ss   0.371 ns, limit 0.5 ns
clock slew at tt                    118 ps, limit 150 ps
IR drop                             VGND 1.16%, VPWR 1.49%, limit 3%
power, workload at ss               120.4 mW (estimate, typical-only SRAM views)
DRC, LVS, router markers, antennas  0, 0, 0, 0
coverage, mutants                   100% lines, 99.7% branches; 28 of 30
voxel latency, throughput           24 cycles from the frame's last word, 1 per cycle
==================================  ============================================

The project's checks of the ECO layout gave utilization 50.55% as placed by
the ECO and 50.59% routed, hold buffers 2.88% of the cell area, no cell off
the approved list, the four-state check of the patched RTL without an unknown
output at 16,258 samples, 9 scan chains shifted through 1,672 shifts with the
lengths of the ECO's chain list, and the N_RX = 5 case passing (and failing at
N_RX = 6, as it must).

``make views`` wrote the views of release 1.1 to ``build/views``, and all 21
check summaries read 0 failed, the scan check comparing the traced chains
with the ECO's chain list. The Liberty wrapper checks leave the two reset
inputs' four bounds out as waived, as for release 1.0, because the models
cannot carry them.

``make ci`` in the same checkout passed its 14 steps in 179 s, the ECO's
sign-off checks among them in 74 s.
