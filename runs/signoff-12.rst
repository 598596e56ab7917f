signoff-12: release 1.4 and the refused-FIT change, four configurations
========================================================================

Commit 49db696, working checkout, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` in 3,900 s on a 15-core machine. Release 1.4's layout was
the build of run release-6, equal to ``eco/base.sha256``, and the change's
stages ran on it from the base check on. All four configurations gave
SIGNOFF PASS, and all 29 project steps passed::

    SIGNOFF PASS saft: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_100mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS saft_fit_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS saft_fit_eco_100mhz: 31 passed; not applicable: levels, faults, record
    29 passed, 0 failed

The record check is not applicable under ``--record``, which wrote the two
new configurations' rows into ``runs/signoff.csv``. Release 1.4's rows did
not move.

====================================  ===================  =================  ==============  ==============
Figure                                1.4, 80 MHz          1.5, 80 MHz        1.4, 100 MHz    1.5, 100 MHz
====================================  ===================  =================  ==============  ==============
setup at ss                           +2.054 ns            +1.771 ns          +0.038 ns       +0.038 ns
worst setup endpoint                  decoder gate enable  stat_fit_reject    trace bank 0    trace bank 0
``stat_fit_reject`` setup at ss       +2.348 ns            +1.771 ns          not read        +0.271 ns
hold at ff                            +0.036 ns            +0.036 ns          +0.036 ns       +0.036 ns
scan shift setup at ss                +7.58 ns             +7.58 ns           +5.08 ns        +5.08 ns
logic / clock power at ss             22.055 / 6.718 mW    22.055 / 6.718 mW  n/a / 8.395 mW  n/a / 8.395 mW
static IR drop, VPWR                  1.47%                1.47%              1.60%           1.60%
cells added, removed, resized, moved  n/a                  0, 0, 0, 0         n/a             0, 0, 0, 0
nets rerouted                         n/a                  9 (goal 9)         n/a             9 (goal 9)
mutants caught, all / control         96.7% / 100%         96.7% / 100%       not run         not run
coverage, lines / branches            100% / 99.7%         100% / 99.71%      not run         not run
====================================  ===================  =================  ==============  ==============

The worst setup endpoint at 80 MHz is now the change's, ``stat_fit_reject``
from ``cmd_valid`` through cluster f8; release 1.4's was the decoder's clock
gate enable, which keeps +2.053 ns. The logic power moved by 0.5 uW and the
clock power by 0.4 uW. The rtl
check, a comparison of the final netlist with the design's Verilog, rests
on 20,000 random cycles for 265 of its 21,698 compare points in the
change's configuration, as it did for release 1.4 (271); the change's own
equivalence against the patched RTL's synthesis is a full proof, in
sign-off's equiv check and in ``make eco-equiv`` (16 s). The change's steps:
the base test stopped the first stage on a moved fill cell, the six bad
inputs of ``make eco-checks-test`` each stopped their check, the figures'
two bad inputs stopped the generator, the cases were up to date, and the 15
runs from random states passed in 10 s. The four sign-offs took
879 s for ``saft``, 969 s for ``saft_100mhz``, 867 s for ``saft_fit_eco``
and 932 s for ``saft_fit_eco_100mhz``.

In the GDS of this layout, compared with release 1.4's over the whole die
(``scripts/gds_masks.py`` by hand, 11 minutes), exactly six layers differ::

    mcon   67/44      53 polygons,      0.636 um2
    met1   68/20      56 polygons,     18.569 um2
    via    68/44      35 polygons,      0.747 um2
    met2   69/20      21 polygons,     50.914 um2
    via2   69/44      12 polygons,      0.480 um2
    met3   70/20       6 polygons,     19.343 um2
    held layers that differ: none
