rx7-signoff-2: the derivative signed off in both grades
========================================================

The derivative's closed layout (commit bdd10b6: the lane index register of
commit 864ba89 and the flow of commit d7bb454, run rx7-close-3) was built by
``make rx7-layout`` at four threads and signed off by ``make rx7-signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, which runs ``signoff run`` on
``signoff/saft_rx7.toml`` and ``signoff/saft_rx7_100mhz.toml`` and the
derivative's own steps, in 36 minutes. The layout is built for 10 ns and
judged in both grades. No derivative row was left in ``signoff/pending``.

Verdicts::

    SIGNOFF PASS saft_rx7: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_rx7_100mhz: 30 passed; not applicable: frozen, levels, faults, record

The record check was not applicable because this run wrote the
configurations' rows of ``runs/signoff.csv``. The lock check passed with the
derivative's outline goal (``die_area_um2`` 5,007,493 um2 against at most
5,008,000), and the ``rebuilt`` check held the committed chip view
``abstract/saft_rx7_pins.lef`` equal to the one in the views.

============================  ===================  ===================  ===================
Figure                        ``saft_rx7``         ``saft_rx7_100mhz``  Run rx7-signoff-1
============================  ===================  ===================  ===================
period                        12.5 ns              10 ns
setup slack at ss             +1.865 ns            +0.365 ns            +1.439 / -0.544 ns
hold slack (tt)               +0.014 ns            +0.014 ns            +0.032 ns
shift setup at ss             +7.274 ns            +4.774 ns
slew, capacitance             no pin over a limit  no pin over a limit  one pin at 1.501 ns
static IR drop, VPWR          1.52%                1.65%                1.52% / 1.65%
power at ss (SRAMs)           136.6 mW (110.2)     150.6 mW (117.7)     136.6 / 150.7 mW
clock power                   8.84 mW              11.04 mW             8.83 / 11.03 mW
DRC                           0                    0                    0
cells after synthesis         41,286               41,286               41,374
cell area                     608,190 um2          608,190 um2          598,459 um2
wire length                   2.904 m              2.904 m              2.887 m
mutants, all / control        96.7% / 100%         96.7% / 100%         96.7% / 100%
coverage, lines / branches    100% / 99.71%        100% / 99.71%        100% / 99.71%
burst sums / cycles, latency  4,096 / 4,096, 24    4,096 / 4,096, 24    the same
verdict                       SIGNOFF PASS         SIGNOFF PASS         FAIL / FAIL
============================  ===================  ===================  ===================

The worst hold endpoint is at the typical corner, 14 ps, and hold at ff is
+0.021 ns. The worst setup path at 10 ns is no longer in a lane but the
command input ``cmd_data[28]`` into ``u_decode.weights[1][5]`` (+0.365 ns). The
derivative's 16 project steps of this commit passed::

    saft_rx7 utilization-placed: 47.33 %        saft_rx7 utilization-routed: 52.53 %
    saft_rx7 hold-buffers: 14136.1 um2, 2.33 % of the cell area (limit 8 %)
    saft_rx7 spares: every limit holds
    check_cells: 335199 instances of 93 masters in 5 files, all approved
    XCHECK PASS: no output unknown at 16264 samples over 16272 core_clk cycles
    SCAN PASS: 9 chains, 1692 shifts at 40 ns
    rx7-notch-pins-check: rx7/notch_pins.txt is the floorplan's and the hand-off's pin order
    rx7-cases-check: 15 runs in tests/cases/rx7 are up to date and read once by both designs
    rx7-random-start: 9 runs, 0 failed
    part_views: 32 passed, 0 failed
    rx7-abstract-check: abstract/saft_rx7.lef is the layout's abstract and abstract/saft_rx7_pins.lef its view
    19 of 19 views match
    rx7-views-test: changed liberty view stopped the check at build/rx7/build/views/saft_ss_100C_1v60.lib: FAILED
    rx7-views-test: changed gds view stopped the check at build/rx7/build/views/saft.gds: FAILED

The equivalence step (``equiv-final``) proved the hand-off netlist equal to
the patched RTL in 14 s. The steps that were added after this commit (the
lane index proof, the random-start check and the seed-2 survivors' checks)
were run on their own on the same layout and passed, and all of them run in
the clean-checkout ``make signoff`` of the release. The SRAM views are
typical only, so the SRAM paths, the power and the drop are estimates. The
100 MHz grade's mutants and coverage are the same bench and RTL as the 80 MHz
grade's.
