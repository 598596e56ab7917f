eco-fit-2: the refused-FIT change, timed in both grades
=======================================================

Commit aa1781b, on release 1.4's routed and filled layout after the base
check passed. Five spares of cluster f8 were connected, with their tie wires
cut (``build/eco/layout/eco_fit.rpt``):

===========================  =========  ===================================================
Spare                        Cell       Function
===========================  =========  ===================================================
``spare_f8_nor2_2_0``        nor2_2     "FIT taken": header (inverted) NOR count below three
``spare_f8_inv_2_0``         inv_2      "FIT taken", inverted, into the fit start pulse's
                                        reset gate (``_64897_/B``) and the clear term of
                                        ``stat_fit_reject`` (``remap23308/A``)
``spare_f8_nor2_2_1``        nor2_2     count of three or more, input B left tied low
``spare_f8_inv_2_1``         inv_2      state bit 1's data before its reset
``spare_f8_o21ai_2_0``       o21ai_2    that data with the refused ``FIT`` ORed in, into
                                        the state bit's reset gate (``_63542_/B``)
===========================  =========  ===================================================

Each new term sits ahead of its register's reset gate, which the stage finds
from the loads of the core reset synchronizer. The nine nets of
``eco/fit_nets.txt`` were routed on met1 to met3 in 4.8 to 5.7 s with 527 um
of wire and 68 vias, and spliced back::

    nets rerouted 9
    masks changed mcon:53 met1:85 met2:40 met3:6 via:35 via2:12
    held masks changed none
    eco_fit_finish: checker markers 76, 76 in the base, 0 new; antenna violations 0

The 76 markers are the ports on the notch's edge, which the checker shows in
any design read from DEF, the base included. From commit 6d0fdc8 the stage
builds the change's database from release 1.4's and reads 0 markers in both
(run eco-signoff-1 gives the reason). In the GDS, inside the window of
the changed wiring, only mcon, met1, via, met2, via2 and met3 differ from
release 1.4 (``scripts/gds_masks.py``). The new vias' li1 landings lie inside
the cells' li1 pins. The change's netlist is proved equal to the patched RTL's
synthesis in 13 s (``make eco-equiv``), and sign-off's frozen check gave 0
cells added, removed, resized or moved and 9 nets rerouted.

The flow's timer on parasitics extracted as sign-off extracts
(``make eco-timing``), worst slack into each changed register:

============================  ========  =============  ============  ==============  =============
Register                      Check     80 MHz before  80 MHz after  100 MHz before  100 MHz after
============================  ========  =============  ============  ==============  =============
``u_decode.stat_fit_reject``  setup ss  +2.326         +1.749        +0.826          +0.249
``u_decode.fit_start``        setup ss  +2.875         +2.308        +1.375          +0.808
``u_decode.state[1]``         setup ss  +3.594         +2.054        +2.094          +0.554
``u_decode.stat_fit_reject``  hold ff   +0.323         +0.354        +0.323          +0.354
``u_decode.fit_start``        hold ff   +0.254         +0.370        +0.254          +0.370
``u_decode.state[1]``         hold ff   +0.247         +0.319        +0.247          +0.319
============================  ========  =============  ============  ==============  =============

Every worst setup path starts at ``cmd_valid`` and passes the header net to
cluster f8, 60 um north of the decoder, and back. Sign-off's timing groups on
this layout (``--only timing``) passed in both grades: setup +1.771 ns at
80 MHz and +0.038 ns at 100 MHz, both the block's own worst paths
elsewhere, and hold +0.036 ns at ff, as in release 1.4. No new path needed a
hold buffer and no net an antenna diode, so the cluster's ``buf_2`` and
diodes stay free.
