eco-2: the ECO stage found by query
===================================

The ECO stage of eco-1 named a repeater by the name that repair gave it
(``load_slew15743``) and one SRAM pin, so a rerun of any earlier stage broke
it. Since commit 81ed174 ``flow/eco.tcl`` finds its work on the routed
database itself. It extracts the block as sign-off does, reads the
constraints after the parasitics (commit 736c19c), and lists every pin within
2% of a slew, capacitance or fanout limit at either corner, with setup slack
under 0 and hold slack under 0.05 ns. With nothing listed it writes the
database unchanged. Otherwise it sizes up each buffer that drives a listed pin
by one step of the approved buffers, repairs, legalizes only the new and
resized cells, reroutes the nets on them, and fails unless every listed pin
ends under 98% of its limit with slack met and no new router marker or
antenna.

It was run three ways on the layout of commit 736c19c (run signoff-4).

In the flow, on the routed database, it found nothing to do::

    nothing to change: no pin within 2% of a limit, setup slack 0.0 ns and hold slack 0.05 ns or more
    slow  setup WNS   0.310 TNS     0.000   hold WNS   0.425 TNS     0.000
    fast  setup WNS   4.960 TNS     0.000   hold WNS   0.099 TNS     0.000

``make eco-test`` plants a miss on a copy of the routed database
(``flow/eco_plant.tcl`` makes the strongest buffer on the longest net a
buf_1) and runs the stage there::

    eco_plant: load_slew13979 sky130_fd_sc_hd__buf_12 made sky130_fd_sc_hd__buf_1, on a net of 1613.327 um
    driver load_slew13979 sky130_fd_sc_hd__buf_1 to sky130_fd_sc_hd__buf_2, for _39339_/A1
    cells resized or moved 1, added 1, removed 0, nets routed anew 3
    added load_slew47028 sky130_fd_sc_hd__buf_4

==============================  ================  ================
Planted copy                    before the eco    after the eco
==============================  ================  ================
pins over a limit               8                 0
worst slew, ss                  6.334 ns          1.225 ns
setup WNS, ss                   -2.101 ns         +0.310 ns
hold WNS, ff                    +0.099 ns         +0.099 ns
router markers                  0                 0
==============================  ================  ================

``make eco-test-clean`` runs the stage on its own result, which must come
through unchanged, and it did: ``eco-test-clean: nothing to change``.

A hold margin of 0.10 ns was tried first. The earlier stages repair hold to
0.10 ns on estimated wires, which leaves hundreds of endpoints a few ps short
of it once extracted, and the stage added 1,471 hold buffers on a trial layout
to raise the fast corner's worst hold slack from 0.098 ns. The margin was set
to 0.05 ns, so the stage is a net for real misses and not a second round of
the earlier repair.
