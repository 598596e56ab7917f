release-1: release 1.0
======================

Release 1.0 is commit 29c34d6. It was cloned into a new checkout with an empty
build folder, and these commands were run there in turn:

======================================================  ==========  =======
Command                                                 Time        Exit
======================================================  ==========  =======
``make signoff``                                        9 min 34 s  0
``make views``                                          58 s        0
``signoff run signoff/saft.toml --release -j 8``        8 min 36 s  0
======================================================  ==========  =======

``make signoff`` rebuilt the block from synthesis to the GDS, and its
``final.def`` equals the one that runs signoff-4 and signoff-5 judged, byte
for byte. It ended::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults
    7 passed, 0 failed

The release run on that layout ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS saft: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of
signoff-5 and found all 20 within their bounds. The project's own checks gave
utilization 47.03% placed and 50.33% routed, hold buffers 2.82% of the cell
area, no cell off the approved list in any netlist or the routed DEF, the
four-state check without an unknown output at 16,258 samples, and 9 scan
chains shifted through 1,590 shifts.

==============================  ==============  ==============  ==============
Slack (ns)                      ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
==============================  ==============  ==============  ==============
setup, func                     +0.311          +4.09           +5.10
hold, func                      +0.425          +0.190          +0.099
setup, shift                    +7.71           +10.19          +11.18
hold, shift                     +0.425          +0.190          +0.099
==============================  ==============  ==============  ==============

The three worst setup paths at ss and hold paths at ff of each mode, and the
worst SRAM input slews that sign-off lists, are those of signoff-4
(``scripts/signoff_paths.py`` gives the same lines for this run): setup
+0.311, +0.376 and +0.380 ns, hold +0.099, +0.110 and +0.113 ns, shift setup
+7.705 ns, and 0.332 ns at ``u_curve1.u_macro/addr0[7]``.

==================================  ============================================
Figure                              Value
==================================  ============================================
die area                            4,095,258 um2, goal at most 4,096,000 um2
cells at synthesis                  37,238
cell area, wire length              536,857 um2, 2.324 m
core_clk insertion delay            4.58 ns mean at ss, skew 0.32 ns
clock slew at tt                    118 ps, limit 150 ps
IR drop                             VGND 1.16%, VPWR 1.49%, limit 3%
power, workload at ss               120.3 mW (estimate, typical-only SRAM views)
DRC, LVS, router markers, antennas  0, 0, 0, 0
coverage, mutants                   100% lines, 99.7% branches; 28 of 30,
                                    20 of 20 in control logic
==================================  ============================================

``make views`` wrote every hand-off view to ``build/views`` and all 21 check
summaries read 0 failed: ``saft.gds``, ``saft.lef``, ``saft.v``,
``saft.pg.v``, a Liberty model and a SPEF for each of ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, ``saft_func.sdc``, ``saft_shift.sdc``,
``saft_notch_pins.txt``, ``saft_cells.rst`` and ``saft_scan_chains.txt``. The
three SPEFs took about 7.5 s each and the models about 2 s each.

The other commands that the README of that commit gives were then run once
in the same checkout:

=================================  ====================================  ====
Command                            Time                                  Exit
=================================  ====================================  ====
``make ci``                        1 min 50 s                            0
``make synth count``               0 s (up to date)                      0
``make place``                     0 s (up to date)                      0
``make cts route eco finish gds``  46 s (routed reports and picture)     0
``make clock-report``              31 s                                  0
``make clock-report-test``         1 s                                   0
``make eco-test``                  30 s                                  0
``make eco-test-clean``            30 s                                  0
``make views-test``                18 s                                  0
``make xcheck``                    1 s                                   0
``make scan-shift``                0 s                                   0
``make equiv``                     8 s                                   0
``make check-cells-test``          1 s                                   0
``make check-hold-test``           0 s                                   0
=================================  ====================================  ====

Before this run, commit dfbc504 was taken through the same three steps with
the same results, but ``make ci`` then failed from a clean checkout at its
first step, because only ``.ci/run`` made the model's environment. Commit
29c34d6 fixed that, and the release was run again on it.

Left unchecked by this run, as sign-off's notes say: the inside of the SRAM
macros (black boxes to DRC and LVS), metal density, and 730 of 21,548 points
of the RTL comparison, which rest on 20,000 random cycles.
