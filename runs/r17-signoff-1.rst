r17-signoff-1: both parts of release 1.7 signed off in both grades
==================================================================

The six-channel layout of run r17-close-2 and the derivative's of run
r17-rx7-5, built at four threads as ``make signoff`` builds them, were
signed off with ``SIGNOFF_FLAGS=--record``: the six-channel part's two
configurations and project steps by ``make signoff``'s own step list at six
jobs, then the derivative's by ``make rx7-signoff`` at twelve, one sign-off
at a time. The run wrote the configurations' rows of ``runs/signoff.csv``,
so the record check was not applicable. No row was left in
``signoff/pending``. The derivative's part was stopped after its 80 MHz
sign-off and most of its project steps, when the spare check's miss had
sent the layout back to the spare plan (run r17-rx7-6); its 100 MHz
sign-off was not run. The layout went back to this one at commit 7000193,
and the clean-checkout run of the release signs it off in both grades.

Verdicts::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_rx7: 30 passed; not applicable: frozen, levels, faults, record

One project step failed: the four-state check's bad inputs
(``xcheck-test``), whose release 1.4 case ran the patched RTL, since the build
names ``eco/design.json``, and so did not stop::

    eco-xcheck-test: the base case did not fail at the FIT without pairs

The case now names release 1.4's design (commit 58676c2), and the step was
run again alone on the same build: both cases stop at the ``FIT`` without
pairs. The other 21 steps of the six-channel part passed, among them the
hand-off equivalence and its bad input, the cell list in every netlist and
the routed DEF, the spare checks, the N_RX = 5 case, the gates cases, the
cases check and the runs from random states with their register check.
Of the derivative's steps run before the stop, the spare check failed,
with one register 227.4 um from a full cluster against 200 um::

    spares: FAIL, bulk register u_curve1.p0_rdata[22]$_DFF_P_ is 227.4 um from a full cluster, over 200 um

and the other 20 steps that ran passed, the views digest check the last of
them; its bad-input test was stopped.

============================  =============  =============  =============  =========================
Figure                        ``saft``       ``saft_100``   ``saft_rx7``   Releases 1.5 and 1.6
                                             ``mhz``
============================  =============  =============  =============  =========================
period                        12.5 ns        10 ns          12.5 ns
setup slack at ss             +1.615 ns      +0.115 ns      +1.541 ns      +2.054 and +0.038 ns;
                                                                           +1.865 and +0.365 ns
hold slack, worst corner      +0.056 ns      +0.056 ns      +0.063 ns      +0.036; +0.014 ns
static IR drop, VPWR          1.48%          1.61%          1.51%          1.47%; 1.52%
power at ss                   118.3 mW       130.2 mW       135.8 mW       117.8; 136.6 mW
clock power                   7.11 mW        8.88 mW        8.39 mW        6.72; 8.84 mW
logic power                   22.556 mW                                    22.055 mW
cells after synthesis         41,482         41,482         43,715         37,785; 41,286
cell area                     552,868 um2    552,868 um2    591,945 um2    547,116; 608,190 um2
wire length                   2.445 m        2.445 m        2.904 m        2.377; 2.904 m
mutants, all / control        96.7% / 100%   96.7% / 100%   96.7% / 100%   96.7% / 100%
coverage, lines / branches    100% / 99.71%  100% / 99.71%  100% / 99.71%  100% / 99.71%
============================  =============  =============  =============  =========================

The six-channel part's worst setup path at 10 ns ends at the decoder's
weight registers from ``cmd_data``, and its worst output path is
``cmd_ready``, which now follows the reset synchronizer's second stage
(+2.752 ns of output setup at 12.5 ns). Sign-off counts 41,482 standard cells;
the synthesis report's 41,489 counts the seven macros too.
