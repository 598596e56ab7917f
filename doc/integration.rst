Integration notes
=================

``saft`` is delivered as one hardened block on sky130hd. Its signals use met1
to met4 and its supply pins are met4 straps, so the chip grid on met5 passes
over it and lands on those straps. The block needs only ``VPWR`` and ``VGND``.
Release 1.8 is one layout, built for the 100 MHz grade and judged by the
sign-off of both grades, so the chip can run it in either grade with the same
layout, netlists, parasitics and timing models. It carries spare cells spread
over the logic, so that a later fix can be made in the metal and via layers
alone (the specification's section Spare cells).

What the chip sees of the block is release 1.1's: the outline, every signal
pin with its layer, place and shape, the notch pin order and the met4 supply
straps. Sign-off holds the abstract of every new layout equal to release
1.1's in all but the antenna figures of the signal pins
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAGATEAREA`` and their kin), which
follow each new routing of the port nets. These change with every layout, and
the chip must take them from the views of the release it integrates:

* the antenna figures, for the chip's own antenna check;
* the timing models, whose port arcs follow the clock tree and port buffers;
* the clock insertion delay to which the chip balances its own flops;
* the scan chains, which placement stitches anew, so a tester program of an
  earlier release must be generated again.

The tables of these figures under Layout figures are generated from a build,
which their first paragraph names.

What release 1.8 changes for the chip
-------------------------------------

Release 1.8 is release 1.7's placement and routing of both parts with one
change in the ``via3`` layer. Release 1.7's power grid had a 4 by 4 via3
array at each corner of each SRAM's supply ring, inside the SRAM's outline,
0.08 um off the 3 by 3 array that the SRAM's own layout has there. Those
cuts broke the kit's rules via3.1 and via3.2, which sign-off's drc does not
check inside the kit's SRAMs (release notes, section Release 1.8). Release
1.8 draws these vias as 3 by 3 arrays whose cuts are the SRAM's own, with
the same metal. The chip takes anew from both parts:

* the GDS, in which only the ``via3`` layer differs from release 1.7's, at
  the corners of the SRAMs' supply rings (56 vias in the six-channel part,
  64 in the derivative);
* the final DEF, in which those vias take a via of their own,
  ``via4_5_1740_1740_4_4_400_400_sram_ring``.

The netlists, the parasitics and Liberty models of the three corners, the
LEF with its antenna figures, the notch pin orders, the clock insertion
delays and the scan chains are release 1.7's: the derivative's views digest
differs in the final DEF and the GDS alone, and the six-channel final DEF
differs from release 1.7's, built again from its commit, in those vias alone
(run drc-1). A tester program of release 1.7 serves. No base layer
changes, so release 1.7's base wafers serve; of the metal and via masks
only ``via3`` differs (a KLayout XOR of every layer, run drc-1).

What release 1.7 changes for the chip
-------------------------------------

Release 1.7 is a new layout of both parts from the RTL, so every mask
differs from release 1.5's and 1.6's and no base wafer of theirs serves. At
the ports it changes one thing: ``cmd_ready`` is low from the second rising
edge of ``core_clk`` after ``core_rst_n`` falls (the interface description,
section Resets), so a word that the chip presents in the cycle after that
edge is held, not lost. The chip keeps the outlines, the pins with their
layers, places and shapes, the notch pin orders and the met4 straps of
release 1.5 and of release 1.6, as sign-off's ``rebuilt`` check and ``make
abstract-check`` show, and takes anew from both parts:

* the GDS, the netlist and power netlist, and the parasitics and Liberty
  models of the three corners;
* the antenna figures of the signal pins;
* the clock insertion delay of both clocks at each corner (under Layout
  figures);
* the scan chains, stitched anew in placement order, so a tester program of
  an earlier release must be generated again.

The six-channel part is signed off in both grades. The derivative gives
SIGNOFF PASS in both grades but is not signed off: one register misses the
spare target, and the miss stands in ``signoff/pending`` (release notes,
section Release 1.7).

What release 1.5 changed for the chip
-------------------------------------

Release 1.5 refuses a ``FIT`` taken while fewer than three pairs are held
(the interface description, section Commands). The change is made on release
1.4's layout in the metal and via layers alone: five spare cells of one
cluster are connected and nine nets are routed again on met1 to met3. No cell
is added, removed, resized or moved, and the base layers, ``via3``, ``met4``
and the supply wiring are release 1.4's. The chip takes from release 1.5:

* the GDS, in which six masks differ from release 1.4's: ``mcon``, ``met1``,
  ``via``, ``met2``, ``via2`` and ``met3``. The base masks and ``via3`` to
  ``met5`` are unchanged, so release 1.4's base wafers serve;
* the netlist, in which the spares carry the new logic;
* the parasitics and the Liberty models of the three corners, since the
  decoder's paths from ``cmd_valid`` and ``cmd_data`` changed.

The LEF (pins, obstructions and antenna figures), the notch pin order and
the scan chains are release 1.4's, equal byte for byte, so a tester program
of release 1.4 serves. The clock trees are untouched, and the
new wires' coupling moves their insertion delays by a few picoseconds at
most (under Layout figures). One mask set serves both grades.

What release 1.4 changes for the chip
-------------------------------------

Release 1.4 keeps release 1.3's pins, outline, notch pin order, met4 straps
and macro placement, as sign-off's ``rebuilt`` check and ``make
abstract-check`` show, and its function at every port. The chip takes anew:

* the Liberty models of the three corners, since the spare cells, the new
  placement and the clock tree change every port arc;
* the clock insertion delay of both clocks at each corner, to which it
  balances its own flops (under Layout figures);
* the scan chains: the 43 spare flops (38 on ``core_clk``, 5 on ``adc_clk``)
  join the chains of their own clock in placement order, so chain 0 grows by
  5 flops, chains 1 to 8 share 38 more, and every flop's position may move.
  A tester program of release 1.3 must be generated again from
  ``saft_scan_chains.txt`` (lengths under Layout figures);
* the antenna figures of the signal pins, which follow the new routing of
  the port nets.

The spare cells have no function until a later fix connects them. A later
metal-only fix keeps the base layers and so the GDS of every base layer,
but changes the netlist, the parasitics and the timing models again.

Speed grades
------------

The grade is chosen by the chip. It sets the clock periods, the port budgets
and the pair of hand-off constraints that time the block. The rows of ports
give their input or output budgets, and the reset row gives the bound from
each reset's source to its synchronizers. The values are those of each grade's
sign-off configuration:

==========================================  ========================  =========================
Clock or ports                              80 MHz grade              100 MHz grade
==========================================  ========================  =========================
``core_clk`` period                         12.5 ns                   10.0 ns
``adc_clk`` period                          25 ns                     20 ns
``smp_`` inputs                             9.0 ns                    7.2 ns
``cmd_valid``, ``cmd_data`` inputs          5.0 ns                    4.0 ns
``cmd_ready``, ``stat_``, ``vox_`` outputs  6.0 ns                    4.8 ns
resets, to the synchronizers                12.5 ns                   10.0 ns
scan ports in shift                         10 ns                     10 ns
constraints                                 ``saft_80mhz_func.sdc``,  ``saft_100mhz_func.sdc``,
                                            ``saft_80mhz_shift.sdc``  ``saft_100mhz_shift.sdc``
==========================================  ========================  =========================

``adc_clk`` is asynchronous to ``core_clk`` in both grades, and both clocks
run at 40 ns in shift. A chip that moves from one grade to the other changes
its clock sources, its own budgets toward the block's ports and the pair of
constraints, and nothing else. The timing models serve both grades, because they
give each clock's minimum period as the layout reaches it, which the chip's
timer holds against the grade's period. A layout meets a grade only where that
grade's sign-off passes.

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
order. The antenna figures of every signal pin are listed under Layout
figures.

Supplies and power
------------------

``VPWR`` and ``VGND`` are met4 straps 1.6 um wide at a pitch of 54.28 um.
The static drop is judged at ss_100C_1v60 from feed points where the chip's
met5 straps cross these straps, assuming one met5 strap of each rail every
180 um. On release 1.8 at 80 MHz (run release-11), with the workload's
power and 10 mW assumed for each SRAM, it is 1.17% on ``VGND`` and 1.50%
(23.9 mV) on ``VPWR``, against a limit of 3%, and 1.62% on ``VPWR`` at
100 MHz (release 1.7: 1.16%, 1.48% and 1.61%, run r17-signoff-1). A
coarser chip grid raises the block's drop. The workload power
there is 118.3 mW at ss, of which 95.7 mW is the assumed SRAM power, so the
figure is an estimate.

Clocks
------

The chip should balance its own flops on each clock to the block's register
mean at each corner. The port registers lie close to that mean, as the tables
under Layout figures show. The trace banks' clock pins lie after their
registers on purpose (the block's own setup), and the curve banks' read
registers are the latest sinks.
``adc_clk`` is asynchronous to ``core_clk`` and the block crosses it
internally.

Port budgets and resets
-----------------------

Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_2`` and every
output to drive 20 fF. The budgets of the grade (under Speed grades) count
from the mean clock arrival at the registers that serve each port, on the
port's own clock. The reset inputs are the exception.

``core_rst_n`` and ``adc_rst_n`` are asynchronous, active low, and must be
held low for at least 8 ``core_clk`` cycles with ``core_clk`` running. Each
reaches only synchronizer first stages and clears. Their input delays count
from the bare clock edge, so each has 7.5 ns in the 80 MHz grade and 6.0 ns
in the 100 MHz grade from the pin to every synchronizer it reaches. In
release 1.4 the block's own part is up to 2.57 ns, from ``core_rst_n`` to
the ``adc_clk`` reset synchronizer's clear (the flow's timer at ss_100C_1v60
on the routed layout of run spares-3; 2.48 ns in release 1.3). The chip must bring
each reset from its source to the pin within the grade's bound less that
part, with no hold or removal check. The timing models cannot carry these
bounds, because they name inner pins.

Scan
----

With ``scan_en`` and ``test_mode`` high, both clocks at 40 ns shift nine scan
chains, each from ``scan_in[N]`` to ``scan_out[N]``. Chain 0 holds the
``adc_clk`` flops and chains 1 to 8 the ``core_clk`` flops, so no chain
crosses a clock. The lengths of each layout are listed under Layout figures.
In ``test_mode`` every SRAM chip select is inactive, so shifting cannot write
a memory, and the sample side's asynchronous resets come straight from
``adc_rst_n``. The chains, with their flops in shift order, are in the views as
``saft_scan_chains.txt``.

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
``saft_pins.lef``                   the abstract without the antenna figures of
                                    its pins, which sign-off holds equal to
                                    release 1.1's
``saft_ss_100C_1v60.lib``,          timing models, each written in a session of
``saft_tt_025C_1v80.lib``,          its own with that corner's cells
``saft_ff_n40C_1v95.lib``
``saft_CORNER.spef``                parasitics at each corner, extracted as
                                    sign-off extracts them (sky130A max, nominal
                                    and min rules)
``saft.v``, ``saft.pg.v``           netlist without and with supply pins
``saft_GRADE_func.sdc``,            constraints of each grade and mode after the
``saft_GRADE_shift.sdc``            clock tree, with the assumed drivers and
                                    loads, for ``80mhz`` and ``100mhz``
``saft_notch_pins.txt``             notch pin order
``saft_cells.rst``                  the cell-list report: every removed cell with
                                    its rule, a count for each rule, the approved
                                    list
``saft_scan_chains.txt``            each chain's clock, ports, length and flops
==================================  ==============================================

Every constraint file is read back at all three corners and must give the
slacks of its source, and it must carry its grade's periods and budgets. The
timing models carry no derates, so the chip applies the block's 5% to the
``saft`` instance, and they have function-mode arcs only. They are compared
with the block's flat timing in the build's own grade.

Estimates
---------

The SRAM macros have typical views only. Every path into or out of an SRAM,
the SRAM clock insertion, the power figure and the IR drop that rests on it
are therefore estimates: the paths are timed with the typical view and twice
the cells' derate, and each SRAM is assumed to draw 10 mW.

Layout figures
--------------

.. include:: integration_figures.rst

Seven-channel derivative
------------------------

The seven-channel derivative is a part of its own for a chip whose ADC
capture neighbour delivers seven channels. It has eight SRAM macros and its own outline, pins,
LEF, GDS, timing models and notch pin order, so it is not a drop-in for the
six-channel part. Its command rules are in the interface description, section
Seven-channel derivative, and its RTL freeze and sign-off state in the
release notes, sections Release 1.7 and Release 1.6, seven channels. The
figures below are of release 1.7's layout (runs r17-rx7-5 and release-10),
which release 1.8 keeps, and the chip takes its views from the release.

Ports
~~~~~

The derivative keeps every port name, direction, clock, budget and reset rule
of the six-channel part. Its pins have the same layers, shapes and pitches,
and its supply straps are met4 as above. What differs is the sample bus and
therefore the notch:

=============================  ============================  ============================
Item                           Six-channel part              Derivative
=============================  ============================  ============================
``smp_data``                   72 bits, channels 0 to 5      84 bits, channels 0 to 6,
                                                             channel c in bits 12c+11 to
                                                             12c
signal pins                    172                           184
pins on the notch south edge   51                            51
pins on the notch west edge    25 (``adc_rst_n``,            37 (``adc_rst_n``,
                               ``smp_data[71:48]``)          ``smp_data[83:48]``)
bounding box                   2114.62 um by 1936.64 um      2585.66 um by 1936.64 um
                               (4.0953 mm2)                  (5.0075 mm2)
notch                          1013.84 um by 1093.44 um      1435.66 um by 1112.48 um
notch inner corner             (1100.78, 843.20) um          (1150.00, 824.16) um
=============================  ============================  ============================

The derivative's outline and pins are those of its floorplan in run
rx7-close-3, which the routed layout keeps. The west and south pins are the six-channel
part's:

=====================================  ===================================  =====
Pins                                   Edge                                 Count
=====================================  ===================================  =====
``core_clk``, ``core_rst_n``,          west                                 61
``cmd_``, ``stat_``, ``scan_``,
``test_mode``
``vox_``                               south                                35
``adc_clk``, ``smp_valid``,            notch south edge, ``adc_clk`` next   51
``smp_first``, ``smp_data[47:0]``      to the inner corner
(channels 0 to 3)
``adc_rst_n``, ``smp_data[83:48]``     notch west edge, ``adc_rst_n`` next  37
(channels 4 to 6)                      to the inner corner
=====================================  ===================================  =====

Notch pin order
~~~~~~~~~~~~~~~

The derivative's notch pin order is ``rx7/notch_pins.txt``, written by the
floorplan generator, and ``saft_notch_pins.txt`` in its views. It lists 88
pins, each with its layer, place and shape, numbered from 0 outward from the
inner corner, first along the notch's south edge and then up its west edge.
The neighbour's pins should face them in the same order. ``make
rx7-notch-pins-check`` holds the committed file equal to the floorplan's and
to the one in the views. From run rx7-close-3:

===========  =======  =====  ======  ==========================  =========
Notch edge   Numbers  Pins   Layer   Pin centres (um)            Pitch
===========  =======  =====  ======  ==========================  =========
south        0 to 50  51     met2    y = 824.16, x = 1160.35     4.60 um
                                     to 1390.35
west         51 to    37     met3    x = 1150.00, y = 834.70     4.76 um
             87                      to 1006.06
===========  =======  =====  ======  ==========================  =========

Macros
~~~~~~

The derivative has eight SRAM macros, each the ``u_macro`` instance of its
wrapper: four curve copies (``sky130_sram_1kbyte_1rw1r_32x256_8``, 1 KB,
479.78 um by 397.50 um) in the northwest arm and four trace banks
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 2 KB, 683.10 um by 416.54 um, turned
on their side) in the south row, in the order of the tree's groups. Each
keeps a 20 um halo. The places are the lower-left corners of the floorplan of
run rx7-close-3:

============  ================  ==================  ===========  ==============================
Wrapper       Macro             Place (um)          Orientation  Read by
============  ================  ==================  ===========  ==============================
``u_curve0``  1 KB curve copy   (20.24, 1039.04)    R0           time units 0 and 1
``u_curve1``  1 KB curve copy   (540.04, 1039.04)   R0           time units 2 and 3
``u_curve2``  1 KB curve copy   (20.24, 1501.44)    R0           time units 4 and 5
``u_curve3``  1 KB curve copy   (540.04, 1501.44)   R0           time units 6 and 7
``u_trace0``  2 KB trace bank   (713.00, 48.96)     R90          lanes 0 and 1
``u_trace1``  2 KB trace bank   (1184.96, 48.96)    R90          lanes 2 and 3
``u_trace2``  2 KB trace bank   (1656.92, 48.96)    R90          lanes 4 and 5
``u_trace3``  2 KB trace bank   (2128.88, 48.96)    R90          lane 6, port 1 unused
============  ================  ==================  ===========  ==============================

Power
~~~~~

The SRAMs have typical views only, so the power and the drop of the
derivative are estimates, as for the six-channel part. Both sign-off
configurations judge the drop at ss_100C_1v60 and add 10 mW to each of the
eight macros, 80 mW in all, at the feed points where the chip's met5 straps
cross the block's met4 straps, one strap of each rail every 180 um. The
workload runs at the grade's ``core_clk`` period. From run release-11
(release 1.8):

===============================  ==================  ==================
Figure at ss_100C_1v60           80 MHz grade        100 MHz grade
===============================  ==================  ==================
workload power                   135.8 mW (110.2)    149.6 mW (117.7)
of which the SRAMs               110.2 mW            117.7 mW
clock power                      8.39 mW             10.48 mW
static drop (limit 3%)           1.53%               1.66%
===============================  ==================  ==================

Release 1.7's drop was 1.51% and 1.64% (run release-10); the power figures
are the same.

A chip grid coarser than one met5 strap every 180 um raises the drop.

Port budgets
~~~~~~~~~~~~

The derivative reads the six-channel part's constraints with the mode
variables of its own sign-off configurations (``signoff/saft_rx7.toml`` and
``signoff/saft_rx7_100mhz.toml``), whose values are the six-channel part's in
both grades. The budgets count as under Port budgets and resets:

==========================================  ========================  =========================
Clock or ports                              80 MHz grade              100 MHz grade
==========================================  ========================  =========================
``core_clk`` period                         12.5 ns                   10.0 ns
``adc_clk`` period                          25.0 ns                   20.0 ns
``smp_`` inputs                             9.0 ns                    7.2 ns
``cmd_valid``, ``cmd_data`` inputs          5.0 ns                    4.0 ns
``cmd_ready``, ``stat_``, ``vox_`` outputs  6.0 ns                    4.8 ns
resets, to the synchronizers                12.5 ns                   10.0 ns
both clocks in shift                        40 ns                     40 ns
scan ports in shift                         10 ns                     10 ns
==========================================  ========================  =========================

Release 1.7's layout has +1.543 ns of setup at ss in the 80 MHz grade and
+0.043 ns in the 100 MHz grade, +0.062 ns of hold at ff, and no pin over a
limit, at SIGNOFF PASS in both grades (run release-10). Its clock insertion
delay at ss is 7.91 ns on average over the registers, with 1.40 ns between
the earliest and the latest, so the chip balances its flops to a later and
wider arrival than the six-channel part's (6.02 ns and 0.43 ns).

Hand-off views
~~~~~~~~~~~~~~

``make rx7-views`` writes the derivative's views to ``build/rx7/build/views``
from the layout in ``build/rx7/build/layout``, whatever its state, and never
runs synthesis, placement or routing again. The views have the six-channel
part's names and contents (under Hand-off views above) and pass the same
checks against the derivative's two grades. A further check holds every view
to the derivative: ``smp_data[83:0]`` in the LEF, netlists, Liberty, SPEF,
SDCs and notch pin order, and the eight macros with their masters in the
netlists, SPEF and GDS.

The chip view is committed as ``abstract/saft_rx7.lef``, the abstract of the
derivative's layout with its antenna figures, and
``abstract/saft_rx7_pins.lef`` without them. Their generator commands are in
Block abstract of release 1.1, section Seven-channel derivative. Sign-off's
``rebuilt`` check holds the pins view equal to the one in the views in both
grades. ``rx7/views.sha256`` is the digest of the 19 files handed off, GDS
and SPEF read without their write dates, which the derivative's sign-off
checks. The committed chip view and digest are of the closed layout, written
by these targets in this order:

==============================  ================================================
Target                          Result
==============================  ================================================
``make rx7-views``              the views of the final layout, each checked
``make rx7-abstract``           ``abstract/saft_rx7.lef`` and
                                ``abstract/saft_rx7_pins.lef`` written again
``make rx7-views-hash``         ``rx7/views.sha256`` written again
``make rx7-abstract-check``     the committed chip view is the layout's
``make rx7-views-check``        the views match the digest
==============================  ================================================
