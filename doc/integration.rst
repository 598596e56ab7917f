Integration notes
=================

``saft`` is delivered as one hardened block on sky130hd. Its signals use met1
to met4 and its supply pins are met4 straps, so the chip grid on met5 passes
over it and lands on those straps. The block needs only ``VPWR`` and ``VGND``.
The block delivered is release 1.2, a new implementation of release 1.1's
function from the RTL, with two more clock gates, hold repaired on the
routed wires and the trace banks clocked one buffer late (run signoff-8).
Figures below come from the layout of run signoff-8, which run release-4
rebuilt from a clean checkout of 16b1cc3, unless another run is named.

What the chip sees of the block is release 1.1's: the outline, every signal
pin with its layer, place and shape, the notch pin order and the met4 supply
straps. The abstract ``saft.lef`` equals release 1.1's in every line but its
antenna figures (``ANTENNAPARTIALMETALAREA``, ``ANTENNAGATEAREA`` and their
kin on the signal pins), which follow the new routing of each port net; the
chip's antenna check must take release 1.2's. These change as well, and the
chip must take them from release 1.2's views:

* the timing models, whose port arcs follow the new clock tree and port
  buffers;
* the clock insertion delay to which the chip balances its own flops (below),
  4.87 ns at ss against release 1.1's 4.60 ns;
* the scan chain lengths, so a tester program of release 1.1 must be
  generated again.

Outline and placement
---------------------

The outline is an L: a bounding box of 2114.62 um by 1936.64 um
(4,095,258 um2) that loses a notch of 1013.84 um by 1093.44 um at its
northeast corner, where the ADC capture neighbour sits. The notch's inner
corner lies at (1100.78, 843.20) um from the block origin. The block must be
placed with its origin on a multiple of 0.92 um in x and 0.68 um in y, so that
its pins lie on the chip's routing tracks.

Pins
----

The block has 172 signal pins, each 1 um deep and wholly inside the outline,
touching its edge: met3 on vertical edges (0.30 um wide) and met2 on
horizontal edges (0.14 um wide), at a pitch of 4.6 um.

=====================================  ===================================  =====
Pins                                   Edge                                 Count
=====================================  ===================================  =====
``core_clk``, ``core_rst_n``,          west                                 61
``cmd_``, ``stat_``, ``scan_``,
``test_mode``
``vox_``                               south                                35
``adc_clk``                            notch south edge, next to the        1
                                       inner corner
``smp_valid``, ``smp_first``,          notch south edge                     50
``smp_data[47:0]`` (channels 0 to 3)
``adc_rst_n``                          notch west edge, next to the inner   1
                                       corner
``smp_data[71:48]`` (channels 4, 5)    notch west edge                      24
=====================================  ===================================  =====

The notch pin order, with each pin's layer, place and shape, is in
``flow/notch_pins.txt`` (written by the floorplan generator) and in the views
as ``saft_notch_pins.txt``. Pins are numbered outward from the inner corner
along each notch edge, and the neighbour's pins should face them in the same
order.

Supplies and power
------------------

``VPWR`` and ``VGND`` are met4 straps 1.6 um wide at a pitch of 54.28 um.
The static drop is judged at ss_100C_1v60 from feed points where the chip's
met5 straps cross these straps, assuming one met5 strap of each rail every
180 um. With the workload's power and 10 mW assumed for each SRAM it is 1.16%
on ``VGND`` and 1.47% (23.6 mV) on ``VPWR``, against a limit of 3%. A coarser
chip grid raises the block's drop. The workload power is 117.6 mW at ss, of
which about 96 mW is the assumed SRAM power, so the figure is an estimate.

Clocks
------

Insertion delay from the clock pin, measured by ``make clock-report`` on
sign-off's parasitics, one corner a session:

=============  ======  =================  ======  ======  =======  ======
Clock          Corner  Sinks              Mean    Least   Largest  Skew
=============  ======  =================  ======  ======  =======  ======
``core_clk``   ss      6,406 registers    4.871   4.756   5.414    0.658
``core_clk``   ss      14 SRAM clocks     5.159   4.861   5.437    0.575
``core_clk``   ff      6,406 registers    1.740   1.687   1.931    0.244
``core_clk``   ff      14 SRAM clocks     1.845   1.746   1.940    0.194
``adc_clk``    ss      678 registers      2.890   2.853   2.986    0.133
``adc_clk``    ff      678 registers      1.035   1.022   1.074    0.051
=============  ======  =================  ======  ======  =======  ======

All figures are in ns. Release 1.1's were 4.601 ns mean and 0.454 ns skew at
ss and 1.638 ns and 0.167 ns at ff for ``core_clk``, and 2.004 ns at ss for
``adc_clk``, whose tree is now one gate deeper over the sample FIFO's
storage. The port registers lie within 0.111 ns of the ``core_clk`` register
mean at ss (0.371 ns in release 1.1). The chip should balance its own flops on
each clock to the register mean. The trace banks' clock pins lie 0.16 to
0.27 ns after their registers at ss on purpose (the block's own setup), and
the curve banks' read registers are the latest sinks, 0.54 ns after the mean.
The clock slew at the registers is at most 118 ps at tt_025C_1v80. ``adc_clk`` is asynchronous to ``core_clk`` and the block
crosses it internally.

Port budgets and resets
-----------------------

Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_2`` and every
output to drive 20 fF. The budgets count from the mean clock arrival at the
registers that serve each port:

=============================  ===============  ==============
Ports                          Clock            Budget
=============================  ===============  ==============
``smp_``                       adc_clk, 25 ns   input 9.0 ns
``cmd_valid``, ``cmd_data``    core_clk         input 5.0 ns
``cmd_ready``, ``stat_``       core_clk         output 6.0 ns
``vox_``                       core_clk         output 6.0 ns
scan ports, in shift           40 ns            10 ns
=============================  ===============  ==============

``core_rst_n`` and ``adc_rst_n`` are asynchronous, active low, and must be
held low for at least 8 ``core_clk`` cycles with ``core_clk`` running. Each
reaches only synchronizer first stages and clears, within 12.5 ns of its
source. The block's own part at ss_100C_1v60 is 1.66 ns from the
``core_rst_n`` pin (sign-off's setup report of run signoff-8) and 0.53 ns from
the ``adc_rst_n`` pin (the flow's timer on sign-off's parasitics of the same
layout, since sign-off's report lists only the core reset's path to that
synchronizer) to the farthest synchronizer (release 1.1: 1.78 and 0.62 ns), so
the chip must bring each reset from its source to the pin
within 12.5 ns less that, with no hold or removal check. The timing models
cannot carry these bounds, because they name inner pins.

The 100 MHz grade of release 1.3 keeps each budget's share of the period:
samples 7.2 ns of the 20 ns ``adc_clk``, commands 4.0 ns and outputs 4.8 ns
of the 10 ns ``core_clk``, scan ports 10 ns of 40 ns, and resets within
10 ns. Release 1.2 is not signed off at that grade, and its views hold the
80 MHz budgets only.

Scan
----

With ``scan_en`` and ``test_mode`` high, both clocks at 40 ns shift nine scan
chains, each from ``scan_in[N]`` to ``scan_out[N]``. Chain 0 holds the 678
``adc_clk`` flops and chains 1 to 8 the 6,406 ``core_clk`` flops, so no chain
crosses a clock. The chains hold 678, 800, 801, 801, 801, 800, 801, 801 and
801 flops, stitched anew by placement, so the chain lengths and orders differ
from release 1.1's (678, 794, 795, 794, 795, 799, 836, 798 and 795) and a
tester program of release 1.1 must be generated again. In ``test_mode`` every
SRAM chip select is
inactive, so shifting cannot write a memory, and the sample side's
asynchronous resets come straight from ``adc_rst_n``. The chains, with their
flops in shift order, are in the views as ``saft_scan_chains.txt``.

Hand-off views
--------------

``make views`` writes the views from the routed layout to ``build/views`` and
checks each one (reports in ``build/views/checks``):

==================================  ==============================================
View                                Contents
==================================  ==============================================
``saft.gds``                        layout, cells and SRAMs merged
``saft.lef``                        abstract: pins on met2 and met3, obstructions
                                    on li1 to met4 over the L, nothing on met5
``saft_ss_100C_1v60.lib``,          timing models, each written in a session of
``saft_tt_025C_1v80.lib``,          its own with that corner's cells
``saft_ff_n40C_1v95.lib``
``saft_CORNER.spef``                parasitics at each corner, extracted as
                                    sign-off extracts them (sky130A max, nominal
                                    and min rules)
``saft.v``, ``saft.pg.v``           netlist without and with supply pins
``saft_func.sdc``,                  constraints of each mode after the clock tree,
``saft_shift.sdc``                  without drivers and loads
``saft_notch_pins.txt``             notch pin order
``saft_cells.rst``                  the cell-list report: every removed cell with
                                    its rule, a count for each rule, the approved
                                    list
``saft_scan_chains.txt``            each chain's clock, ports, length and flops
==================================  ==============================================

The timing models carry no derates, so the chip applies the block's 5% to the
``saft`` instance, and they have function-mode arcs only.

Estimates
---------

The SRAM macros have typical views only. Every path into or out of an SRAM,
the SRAM clock insertion above, the power figure and the IR drop that rests
on it are therefore estimates: the paths are timed with the typical view and
twice the cells' derate, and each SRAM is assumed to draw 10 mW.
