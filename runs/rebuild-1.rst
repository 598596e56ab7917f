rebuild-1: releases 1.1 and 1.0 from clean clones
==================================================

Releases 1.0 and 1.1 are to stay buildable from their own commits. Each commit
was cloned on a 15-core machine into an empty build folder, without the lock
folder beside it, and built with the commands that the release notes give
under Releases 1.1 and 1.0.

Release 1.1, commit 07352ff
---------------------------

``make signoff`` took 2,557 s. It built release 1.0 from the RTL, signed it
off, applied the channel-offset ECO and signed that off:

==========================  ================================================  ===========
Configuration               sign-off                                          own steps
==========================  ================================================  ===========
``saft`` (release 1.0)      SIGNOFF PASS, 29 passed; record 20 of 20          7 passed
``saft_channel_offset``     SIGNOFF PASS, 30 passed; record 20 of 20          8 passed
(release 1.1)
==========================  ================================================  ===========

It ended ``15 passed, 0 failed``. The record checks compared each
configuration's figures with the ``runs/signoff.csv`` of that commit, within
2%, and passed; release 1.1's power came to 120.37 mW, as in run power-1.
``make views`` then took 95 s, and every view check passed.

Release 1.0, commit 29c34d6
---------------------------

``make signoff views`` took 1,199 s. Sign-off gave SIGNOFF PASS with 29
checks passed and the record check 20 of 20, the seven steps of
``make signoff`` passed (``7 passed, 0 failed``), and every view check of
``make views`` passed. Synthesis gave 37,238 cells and the routed cell area
536,857 um2 by sign-off's figure, as run release-1 records.

The lock check does not apply in these clones. The locked files have changed
since both releases, so that check could only fail there.
