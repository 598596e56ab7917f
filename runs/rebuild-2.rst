rebuild-2: release 1.2 from a clean clone
=========================================

Release 1.2 is to stay buildable from its commit. Commit 16b1cc3 was cloned
on the 15-core machine into an empty build folder, without the lock folder
beside it, and built with the README's command of that commit, with an empty
HOME and four threads for synthesis, the layout and sign-off::

    make signoff SIGNOFF_JOBS=4 PNR_THREADS=4 SYNTH_THREADS=4

It took 2,000 s and ended ``11 passed, 0 failed``. Sign-off gave SIGNOFF
OPEN with 28 checks passed, ``rebuilt`` and ``goals`` open and listed in
that commit's ``signoff/pending``, and ``lock`` not applicable, since no lock
folder stood beside the clone. The record check passed 21 of 21 items
against that commit's ``runs/signoff.csv``. This is the verdict of run
release-4, which had the same open items and the same record, so release 1.2
still signs off as it did. Its figures equal signoff-8's: setup +0.340 ns
at ss, hold +0.048 ns, 117.59 mW and 537,300 um2 of cells. Its own clock targets stayed open and listed, as
released.
