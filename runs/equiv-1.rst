equiv-1: the hand-off netlist against the RTL
=============================================

Sign-off's RTL check compares the synthesized netlist with the RTL and
leaves 270 of its 21,698 compare points on 20,000 random cycles (run
release-5), and its equiv check compares the final netlist with the
synthesized one. The project's equivalence check (``make equiv``) had been
run on the placed netlist only, so no single proof joined the RTL to the
netlist that the chip receives.

``make equiv`` was run on release 1.3's hand-off netlist
(``build/views/saft.v`` of run release-5's layout, with the clock tree, hold
buffers, antenna diodes and eco changes), at 4 threads with scan_en and
test_mode held at 0 and the scan outputs left out, as for the placed netlist.
It proved the netlist equal to the RTL in 13 s, with the SRAMs compared at
their pins and the registers matched by the tool, not by name. The 54
netlist cells that only load a net (diodes among them) were let off.

As a bad input, the first ``or2_1`` of a copy of the netlist
(``_34740_``, in lane 0's index sum) was changed to an ``and2_1``. The check
failed with exit 2 after 498 s: no proof, and the tool's diagnosis named
``_34740_`` as the gate whose change would mend every difference. It found
no trace that shows the difference, so this bad input ends undecided, not
disproved, which the check counts as a failure.

The check now runs in ``make signoff`` as the step ``equiv-final``, after
``cells-final``. It was not part of run release-5.

==========================================  ===============  ==============
Netlist                                     Result           Time
==========================================  ===============  ==============
placed (``4_global_place.v``, CI)           equal            about 14 s
hand-off (``build/views/saft.v``)           equal            13 s
hand-off with one gate changed              fails, exit 2    498 s
==========================================  ===============  ==============
