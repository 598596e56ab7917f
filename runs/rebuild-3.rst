rebuild-3: release 1.3 from a clean clone
=========================================

Release 1.3 is to stay buildable from its commit. Commit b23d26c was cloned
on the 15-core machine into an empty build folder, with the lock folder
beside the clone, and built with the README's command of that commit, beside
the first layouts of release 1.4::

    make signoff SIGNOFF_JOBS=6 PNR_THREADS=4 SYNTH_THREADS=4

It took about 47 minutes and ended ``13 passed, 0 failed``::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    saft signoff: passed in 1095 s
    saft: 12 passed, 0 failed
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults
    saft_100mhz signoff: passed in 1160 s

The lock check and the record check against that commit's
``runs/signoff.csv`` passed in both configurations. The figures are those of
runs signoff-10 and release-5:

======================================  ===============  ===============
Figure                                  release-5        rebuild-3
======================================  ===============  ===============
setup at ss, 12.5 ns / 10 ns            +2.390 / +0.069  +2.390 / +0.069
hold at ff                              +0.081           +0.081
logic power, 80 MHz (mW)                22.06            22.06
clock power, 80 MHz (mW)                6.96             6.96
core_clk registers / adc_clk registers  6,406 / 678      6,406 / 678
routed cell area (um2)                  536,729          536,729
======================================  ===============  ===============


``signoff run --release`` of ``signoff/saft.toml`` and then of
``signoff/saft_100mhz.toml`` ran in the same clone afterwards, one at a time
and each with its own output folder, and both passed, as in run release-5::

    SIGNOFF PASS saft: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS saft_100mhz: 31 passed; not applicable: frozen, levels, faults

The final DEF of this rebuild was not compared byte for byte with release-5's,
whose build folder is gone; the figures above and the record check are the
comparison.
