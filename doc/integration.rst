Integration notes
=================

``saft`` is delivered as one hardened block on sky130hd. Its signals use met1
to met4 and its supply pins are met4 straps, so the chip grid on met5 passes
over it and lands on those straps. The block needs only ``VPWR`` and ``VGND``.

Outline and pins
----------------

The outline is an L: the bounding box of about 2.10 mm by 1.92 mm loses a
notch of about 1.00 mm by 1.06 mm at its northeast corner, where the ADC
capture neighbour sits. The exact figures of the current layout are written
by ``flow/floorplan.py`` to the build and recorded in ``runs/``.

=====================================  ===================================
Pins                                   Edge
=====================================  ===================================
``core_clk``, ``core_rst_n``,          west
``cmd_``, ``stat_``, ``scan_``,
``test_mode``
``vox_``                               south
``adc_clk``, ``adc_rst_n``             notch, at its inner corner
``smp_valid``, ``smp_first``,          notch, south edge
``smp_data[47:0]`` (channels 0 to 3)
``smp_data[71:48]`` (channels 4, 5)    notch, west edge
=====================================  ===================================

The notch pin order, with each pin's layer and place, is in
``flow/notch_pins.txt``, which the floorplan generator writes. The neighbour's
pins should face them in the same order.

Timing at the boundary
----------------------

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

``adc_clk`` is asynchronous to ``core_clk`` and the block crosses it
internally. The resets are asynchronous inputs and must be held low for at
least 8 ``core_clk`` cycles with ``core_clk`` running.

Voxel stream
------------

The compounding block receives one partial sum per cycle while ``vox_valid``
is high. It counts sums itself, because the latency is fixed at 24 cycles
from the frame command's last word. ``vox_first`` marks the first sum of every
frame and ``vox_last`` the last. A core reset in mid-frame ends the frame
without ``vox_last``, and the ``vox_`` outputs are low from the edge at which
the reset takes effect. The compounding block must then discard the partial
frame and resynchronise on the next ``vox_first``.

Power
-----

The block's static drop is judged at ss_100C_1v60 from feed points where the
chip's met5 straps cross the block's met4 straps. The chip grid is assumed to
have one horizontal met5 strap of each rail every 180 um. A coarser chip grid
raises the block's drop. Each SRAM is assumed to draw 10 mW.

Test
----

With ``scan_en`` and ``test_mode`` high, both clocks at 40 ns shift nine scan
chains. Chain 0 holds the ``adc_clk`` flops and chains 1 to 8 the
``core_clk`` flops, so no chain crosses a clock. In ``test_mode`` every SRAM
chip select is inactive, so shifting cannot write a memory, and the sample
side's asynchronous resets come straight from ``adc_rst_n``.

Hand-off views
--------------

``make views`` writes the hand-off views to ``build/views``: the GDS, the
netlist with and without power pins, the LEF abstract (pins on met2 to met4,
obstructions on li1 to met4 over the L outline, nothing on met5), a timing
model and a SPEF for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and
the func and shift SDCs written after the clock tree. The SPEFs use sky130A's
max, nominal and min rules.

The timing models carry no derates, so the chip applies the block's 5% to the
``saft`` instance. They have function-mode arcs only. They cannot hold the
bounds that the block's SDC puts on the reset inputs, because those name inner
pins, so the chip must constrain ``core_rst_n`` and ``adc_rst_n`` itself: a
maximum delay to the block pin of 12.5 ns less about 7.2 ns of internal delay
at ss_100C_1v60, and no hold check. The block must be placed with its origin
on a multiple of 0.92 um in x and 0.68 um in y, so that its pins lie on the
chip's routing tracks.
