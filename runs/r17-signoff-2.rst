r17-signoff-2: make signoff with the derivative's spare miss listed
===================================================================

``make signoff SIGNOFF_JOBS=12`` ran on a clean clone of commit 58d753c into
an empty build folder on a 15-core machine, with ``signoff/pending`` holding
the one row ``saft_rx7-spares``. Commit 58d753c differs from release 1.7
(56685bf) in documents, in the spare and hold-buffer steps' reading of
``signoff/pending``, in ``make signoff``'s count of open steps, and in that
row; nothing that builds a layout changed. Without ``--record``, each
configuration's record check compared its figures with release 1.7's rows
of ``runs/signoff.csv`` (run release-10). The command took 5,946 s, 47 steps,
while CI ran beside it for its first 17 minutes (run ci-r17-2)::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    saft: 22 passed, 0 open, 0 failed
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_rx7: 31 passed; not applicable: frozen, levels, faults
    spares: OPEN, bulk register u_curve1.p0_rdata[22]$_DFF_P_ is 227.4 um from a full cluster, over 200 um, listed in signoff/pending as saft_rx7-spares at 227.4 um
    saft_rx7 spares: open in 3 s, listed in signoff/pending
    saft_rx7: 22 passed, 1 open, 0 failed
    SIGNOFF PASS saft_rx7_100mhz: 31 passed; not applicable: frozen, levels, faults
    46 passed, 1 open, 0 failed
    make signoff: OPEN, not signed off; listed in signoff/pending: saft_rx7/spares

Every record check passed (20 of 20 items in the derivative's 80 MHz
configuration), so the figures equal release-10's. The six-channel part's
final DEF, final netlist and placed DEF, and the derivative's placed and
final DEFs, are equal byte for byte to run release-10's. The sign-off
configurations took 951, 963, 964 and 895 s.

==============================  =============  =============  =============  =============
Figure                          ``saft``       ``saft_100``   ``saft_rx7``   ``saft_rx7_``
                                               ``mhz``                       ``100mhz``
==============================  =============  =============  =============  =============
setup slack at ss               +1.615 ns      +0.115 ns      +1.543 ns      +0.043 ns
hold slack, worst (ff)          +0.056 ns      +0.056 ns      +0.062 ns      +0.062 ns
shift setup at ss               +6.359 ns      +3.859 ns      +6.036 ns      +3.536 ns
static IR drop, VPWR            1.48%          1.61%          1.51%          1.64%
cells after synthesis           41,482         41,482         43,715         43,715
cell area                       552,868 um2    552,868 um2    591,941 um2    591,941 um2
sign-off                        SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
project steps                   22 passed      none           22 passed,     none
                                                              spares open
signed off                      yes            yes            no             no
==============================  =============  =============  =============  =============
