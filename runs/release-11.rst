release-11: release 1.8 from a clean checkout
=============================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 7b5c1cb into an empty build folder on a 15-core machine,
while CI ran beside it for its first 13 minutes (run ci-r18-1). It built
both layouts from the RTL, with the finish stage drawing the power grid's
vias inside the SRAMs' outlines on the SRAMs' own cuts, and signed off both
parts in both grades with their project steps. The record check wrote the
four configurations' rows of ``runs/signoff.csv``, whose values came out
equal to release 1.7's, so the file is unchanged. The whole command took
4,874 s, 50 steps::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, levels, faults, record
    saft: 24 passed, 0 open, 0 failed
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_rx7: 30 passed; not applicable: frozen, levels, faults, record
    spares: OPEN, bulk register u_curve1.p0_rdata[22]$_DFF_P_ is 227.4 um from a full cluster, over 200 um, listed in signoff/pending as saft_rx7-spares at 227.4 um
    saft_rx7: 23 passed, 1 open, 0 failed
    SIGNOFF PASS saft_rx7_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    49 passed, 1 open, 0 failed
    make signoff: OPEN, not signed off; listed in signoff/pending: saft_rx7/spares

The new steps::

    saft gds-drc        PASS, no marker on the 7 macro outlines   98 s
    saft gds-drc-test   the overlapping arrays fail (132 markers), the via on pin shapes passes   6 s
    saft_rx7 gds-drc    PASS, no marker on the 8 macro outlines   152 s

The derivative's views check passed against ``rx7/views.sha256`` of commit
7b5c1cb, and its chip view check passed. The six-channel final DEF, final
netlist, placed DEF and hand-off netlist are equal byte for byte to those
built from the same commit in the working build. The four sign-offs took
800, 778, 883 and 631 s.

==============================  =============  =============  =============  =============
Figure                          ``saft``       ``saft_100``   ``saft_rx7``   ``saft_rx7_``
                                               ``mhz``                       ``100mhz``
==============================  =============  =============  =============  =============
setup slack at ss               +1.615 ns      +0.115 ns      +1.543 ns      +0.043 ns
hold slack, worst (ff)          +0.056 ns      +0.056 ns      +0.062 ns      +0.062 ns
shift setup at ss               +6.359 ns      +3.859 ns      +6.036 ns      +3.536 ns
static IR drop, VPWR            1.50%          1.62%          1.53%          1.66%
power at ss (SRAMs)             118.3 (95.7)   130.2 (102.1)  135.8 (110.2)  149.6 (117.7)
                                mW             mW             mW             mW
clock power                     7.11 mW        8.88 mW        8.39 mW        10.48 mW
cells after synthesis           41,482         41,482         43,715         43,715
cell area                       552,868 um2    552,868 um2    591,941 um2    591,941 um2
wire length                     2.445 m        2.445 m        2.902 m        2.902 m
DRC (sign-off)                  0              0              0              0
``make gds-drc``                0 markers      one layout     0 markers      one layout
sign-off                        SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
project steps                   24 passed      none           23 passed,     none
                                                              spares open
signed off                      yes            yes            no             no
==============================  =============  =============  =============  =============

Every figure equals release 1.7's (run release-10) but the static drop on
VPWR, which rises by 0.01 to 0.02 points in each configuration (1.48%,
1.61%, 1.51% and 1.64% before). The grid's vias at the SRAM ring corners,
which now have nine cuts where they had sixteen, are the only change to the
supply wiring.
