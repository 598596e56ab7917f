eco-1: the last slew miss, fixed on the routed database
=======================================================

signoff-2 left one item open::

    electrical  slew/func/ss_100C_1v60: 1 pins over; worst
                u_curve2.u_macro/addr1[1] 1.51 ns (at most 1.5)

The net runs from a time unit to the top curve copy's port-1 address pins.
The layout flow's repair on routed wires extracts with the platform's
``rcx_patterns.rules`` and saw this pin well inside its limit. A stage that
extracted with sky130A's max calibre rules and the kit's cut resistances read
it at 1.403 ns (93.5% of the limit), still under sign-off's 1.51 ns: the two
extractions give this net 0.127 pF and 0.137 pF of wire with the same
resistance, and over all nets they scatter from 0.77 to 1.42 times each other,
so no single margin in the flow covers the gap. Giving the routed repair a
20% margin (route-3) made this miss worse and was reverted.

The eco stage (``flow/eco.tcl``, commit of this record) works on the routed
database: it names the pins that sign-off reported, resizes the driver of
``net11303`` (``load_slew11312``) from buf_2 to buf_8, takes out the repeater
``load_slew15743`` on the ``core_rst_n`` path, whose 12.5 ns bound missed by
0.030 ns on these rules before any edit and had no move left to the repair
(the only faster gate, and2_4, is off the list), destroys and
reroutes the three touched nets, and fails unless every pin ends under 98% of
its limit with setup and hold met and no new router marker or antenna.

==============================================  ==========  ==========
Figure, stage's own extraction                  before      after
==============================================  ==========  ==========
u_curve2.u_macro/addr1[1] slew at ss            1.403 ns    0.493 ns
setup / hold WNS, ss                            +0.187 ns   +0.187 / +0.333 ns
setup / hold WNS, ff                            +4.93 ns    +4.930 / +0.096 ns
router markers beyond the 76 notch pins         0           0
antenna violations                              0           0
==============================================  ==========  ==========

Sign-off's electrical check passes on the result (``--only electrical``), so
its pending row was removed. The edits name instances of this routed
database, so the stage fails with "no instance" if an earlier stage is rerun
and renames them; it is then to be written again for that database.
