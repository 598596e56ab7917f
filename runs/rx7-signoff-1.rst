rx7-signoff-1: the derivative's first whole sign-off, both grades
=================================================================

The derivative's first routed layout (commit 0db7db6, run rx7-place-1's
floorplan) was built by ``make rx7-layout`` and signed off in both grades by
``make rx7-signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record``, which runs
``signoff run`` on ``signoff/saft_rx7.toml`` and ``signoff/saft_rx7_100mhz.toml``
and the derivative's own steps. The layout is built for 10 ns. Its route
stage gave -0.545 ns of setup at ss after the first detailed route, and the
derivative's settings hand setup misses and the eco stage's limit pins on to
sign-off in this first pass, so that every check could run on it.

Verdicts::

    SIGNOFF FAIL saft_rx7 (not signed off): 28 passed; failed: electrical;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL saft_rx7_100mhz (not signed off): 27 passed; failed: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults, record

What failed::

    fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew87690/A 1.501 ns (at most 1.5)
    fail slew/shift/ss_100C_1v60: 1 pins over; worst load_slew87690/A 1.501 ns (at most 1.5)
    fail setup/func/ss_100C_1v60: -0.54371 ns (at least 0), u_lane[1].u_unit.t_tx_15[0]$_DFF_P_/Q
      to u_lane[1].u_unit.select_16$_DFF_P_/D; 44 of 15887 endpoints miss, by 8.96 ns in all

The slew pin is the input of a buffer that the eco stage's repair inserted,
1 ps over the SDC's 1.5 ns limit. The setup misses are the lanes' pair sums
and products, which run 1 to 2 mm between the lanes and their banks because
the lanes are spread along the south row (run rx7-place-1). Both stand in
``signoff/pending`` under the derivative's names with these figures. The
record check was not applicable, since this run wrote the derivative's first
rows of ``runs/signoff.csv``.

=================================  ==================  ==================
Figure                             ``saft_rx7``        ``saft_rx7_100mhz``
=================================  ==================  ==================
period                             12.5 ns             10 ns
setup slack at ss                  +1.439 ns           -0.544 ns
hold slack (ff)                    +0.032 ns           +0.032 ns
static IR drop                     1.52%               1.65%
power at ss (SRAMs assumed)        136.6 mW (110.2)    150.7 mW (117.7)
clock power                        8.83 mW             11.03 mW
DRC                                0                   0
cell area                          598,459 um2         598,459 um2
wire length                        2.887 m             2.887 m
mutants, all / control             96.7% / 100%        not run
coverage, lines / branches         100% / 99.71%       not run
burst sums / cycles, latency       4,096 / 4,096, 24   4,096 / 4,096, 24
=================================  ==================  ==================

The derivative's steps of the 80 MHz configuration all passed::

    saft_rx7 utilization-placed: 47.87 %        saft_rx7 utilization-routed: 51.35 %
    saft_rx7 hold-buffers: 2595 buffers, 2.30 % (limit 8 %)
    saft_rx7 spares: every limit holds
    check_cells: 316476 instances of 92 masters in 5 files, all approved
    XCHECK PASS: no output unknown at 16264 samples over 16272 core_clk cycles
    SCAN PASS: 9 chains, 1748 shifts at 40 ns
    rx7-notch-pins-check: rx7/notch_pins.txt is the floorplan's and the hand-off's pin order
    rx7-cases-check: 15 runs in tests/cases/rx7 are up to date and read once by both designs
    rx7-random-start: 9 runs, 0 failed

The equivalence step (``equiv-final``) proved the hand-off netlist
``build/views/saft.v`` equal to the patched RTL in 14 s.

The SRAM views are typical only, so the SRAM paths, the power and the drop
are estimates. The 100 MHz grade's mutants and coverage are not run, as in
the six-channel part, since the bench and RTL are the same in both grades.
