Outline at RTL freeze
=====================

The figures below were written by ``flow/floorplan.py`` for run place-2 from
the netlist of the frozen RTL (commit 7e82d1e), so that the outline can join
the block's limits.

========================================  ==========================
Figure                                    Value
========================================  ==========================
standard cells as synthesized             37,238
cell area as synthesized                  447,249 um2
flops                                     7,034
cell area with every flop a scan flop     491,254 um2
curve copy footprint, R0, with halo       519.78 by 437.50 um
trace bank footprint, R90, with halo      456.54 by 723.10 um
macro footprints with halos in the core   1.8978 mm2
target starting utilization               46%
core L area needed                        2.9657 mm2
core L area                               2.9645 mm2
free L area                               1.0667 mm2
starting utilization                      46.05%
bounding box                              2114.62 by 1936.64 um
notch                                     1013.84 by 1093.44 um, inner
                                          corner at (1100.78, 843.20)
========================================  ==========================

The core L area follows from the macro footprints with halos plus the cell
area with scan flops over 0.46 (1.8978 + 0.4913 / 0.46 = 2.9657 mm2). The
outline is rounded to the row and track grid, which gives 2.9645 mm2.
