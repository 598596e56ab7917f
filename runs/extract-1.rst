extract-1: the flow's extraction brought into line with sign-off's
===================================================================

The routed repair of signoff-3's layout extracted with the platform's
``rcx_patterns.rules`` in the router's own extraction engine, and its eco
stage with sky130A's calibre rules in the same engine. Sign-off writes its
extraction script into its output folder (``parasitics/CORNER.tcl``): it reads
the final DEF with the platform's technology and cell LEFs and the run-time
SRAM LEFs, sets the cut resistances to 9.3 (mcon), 4.5 (via), 3.41 (via2,
via3) and 0.38 ohm (via4), and runs ``extract_parasitics`` of the open
place-and-route tool with ``rules.openrcx.sky130A.max.calibre`` at
ss_100C_1v60, ``nom`` at tt_025C_1v80 and ``min`` at ff_n40C_1v95, one
corner a session.

The router's engine cannot be set to the same model (its extraction takes the
rules file but prices the wires by a model of its own), so ``flow/extract.tcl``
now does exactly what sign-off does, in the open tool, on a DEF written from
the live database, and the routed repair, the eco stage, the routed reports,
the clock report and the hand-off SPEFs read the result
(``read_extracted`` in ``flow/backend_settings.tcl``). Each corner takes about
8 s.

Capacitance per net, ss, against sign-off's SPEF of the same layout
(``scripts/spef_compare.py``, nets of 1 fF or more):

======================================  ===============  ===============  ==========
Extraction (layout)                     least / most     1st / 99th       total
                                                         percentile
======================================  ===============  ===============  ==========
routed repair before (signoff-3)        0.662 / 1.609    0.860 / 1.383    1.011
eco stage before (signoff-3)            0.709 / 1.626    0.924 / 1.436    1.071
flow now, 9_route database (signoff-4)  1.0000 / 1.0000  1.0000 / 1.0000  1.0000
flow now at ff (signoff-4)              1.0000 / 1.0000  1.0000 / 1.0000  1.0000
======================================  ===============  ===============  ==========

Timing read by the router's timer on each extraction, against sign-off's
figures (``flow/correlate.tcl``, one corner a session):

=================================  ==============  ============  ============  =============
Figure                             routed repair   eco stage     flow now      sign-off
                                   before          before                      (same layout)
=================================  ==============  ============  ============  =============
signoff-3 layout: core_clk setup,  +0.483          +0.374        n/a           +0.593
ss (u_trace1 csb0)
signoff-3 layout: worst slew, ss   1.320           1.421         n/a           1.476
(u_curve2 addr1[3])
signoff-4 layout: setup WNS, ss    n/a             n/a           +0.310        +0.311
signoff-4 layout: hold WNS, ff     n/a             n/a           +0.099        +0.099
=================================  ==============  ============  ============  =============

Two differences remain between the flow's timer and sign-off's on the same
parasitics. The reset bound from ``core_rst_n`` reads 0.45 ns tighter in the
flow, which adds the clock's insertion delay to the port's budget where
sign-off does not, so the flow is pessimistic there. And the port budgets
take their reference register from the clock arrivals found when the
constraints are read: read before the parasitics, they gave the path from
``scan_in[7]`` 0.03 ns more hold slack than sign-off. The eco stage and the
routed reports now read the constraints after the parasitics; the earlier
stages still read them first.

The worst SRAM input slew that signoff-3 left (1.476 ns at
``u_curve2.u_macro/addr1[3]``, 1.6% inside the limit) is gone: the inputs are
now held to 0.5 ns (run signoff-4).
