synth-1: first synthesis and the receive count
==============================================

The first synthesis of the full design at 12.5 ns, ss_100C_1v60, with the
dont-use list, was run at commit 7e82d1e by ``make synth count``. The same
scripts were run on a copy of the top with ``N_RX`` = 5 to compare.

======  =======  ===========  =========  ===================  ==============
N_RX    Cells    Logic cells  Registers  Cell area (um2)      Off 38,000 by
======  =======  ===========  =========  ===================  ==============
6       37,245   36,995       7,034      447,249              -755
5       34,152   34,128       6,535      409,916              -3,848
======  =======  ===========  =========  ===================  ==============

``N_RX`` stays at 6, the count nearest the planned 38,000, so the planned size
in the specification stands. The synthesis estimate met 12.5 ns with 0.23 ns
to spare on its worst path (a time unit's tangent product).

The units against their plan, from module-level synthesis of each unit:

=============  ======  ======
Unit           Plan    Built
=============  ======  ======
fit            7,000   10,660
time unit      3,300   2,426
lane           450     549
tree           800     416
reciprocal     1,500   1,515
sequencer      400     407
=============  ======  ======

The fit is 52% over its plan, mostly in the 33x33 multiplier (2,889 cells) and
the exact 58-bit sums. The time units are 26% under. The total lands within 2%
of the plan.
