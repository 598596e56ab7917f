release-10: release 1.7 from a clean checkout
=============================================

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 56685bf into an empty build folder on a 15-core machine. It
built both layouts from the RTL, signed off both parts in both grades with
their project steps, and wrote the four configurations' rows of
``runs/signoff.csv``, so the record check was not applicable. The whole
command took 7,246 s, 47 steps, and ended with one failed step::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_rx7: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_rx7_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    saft_rx7 spares: failed with exit 2
    46 passed, 1 failed

The failed step is the derivative's spare check, on the one register that
run r17-rx7-5 left too far from a full cluster::

    spares: FAIL, bulk register u_curve1.p0_rdata[22]$_DFF_P_ is 227.4 um from a full cluster, over 200 um

The six-channel part's 22 project steps all passed, and the derivative's 22
other steps passed, among them the views digest, the chip view and the
views' bad-input test. The six-channel part's final DEF and netlist are
equal byte for byte to those of runs r17-close-2 and r17-signoff-1, and the
derivative's hand-off views equal ``rx7/views.sha256``.

============================  =============  =============  =============  =============
Figure                        ``saft``       ``saft_100``   ``saft_rx7``   ``saft_rx7_``
                                             ``mhz``                       ``100mhz``
============================  =============  =============  =============  =============
setup slack at ss             +1.615 ns      +0.115 ns      +1.543 ns      +0.043 ns
hold slack, worst (ff)        +0.056 ns      +0.056 ns      +0.062 ns      +0.062 ns
shift setup at ss             +6.359 ns      +3.859 ns      +6.036 ns      +3.536 ns
static IR drop, VPWR          1.48%          1.61%          1.51%          1.64%
power at ss (SRAMs)           118.3 (95.7)   130.2 (102.1)  135.8 (110.2)  149.6 (117.7)
                              mW             mW             mW             mW
clock power                   7.11 mW        8.88 mW        8.39 mW        10.48 mW
cells after synthesis         41,482         41,482         43,715         43,715
cell area                     552,868 um2    552,868 um2    591,941 um2    591,941 um2
wire length                   2.445 m        2.445 m        2.902 m        2.902 m
mutants, all / control        96.7% / 100%   96.7% / 100%   96.7% / 100%   96.7% / 100%
coverage, lines / branches    100% / 99.71%  100% / 99.71%  100% / 99.71%  100% / 99.71%
DRC                           0              0              0              0
============================  =============  =============  =============  =============

Run release-9, the same command on commit c094ccb, was stopped during the
six-channel part's first sign-off, once the derivative's final DEF was seen
to differ from the committed digest. That digest had been written from the
layout before the eco's detour step was mended (run r17-rx7-5). The
derivative's hand-off files were written again from release-9's build and
committed as 56685bf, which differs from c094ccb in those generated files
alone.
