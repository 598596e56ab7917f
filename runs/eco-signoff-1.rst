eco-signoff-1: the first whole sign-off of the change, failed
=============================================================

Commit d00a0b2 with the layout of run eco-fit-2, whose final DEF and database
were then written from a session that had read the spliced DEF. Sign-off of
``signoff/saft_fit_eco.toml`` at 80 MHz gave SIGNOFF FAIL with 29 checks
passing, among them frozen (9 nets rerouted, no cell added, removed, resized
or moved), equiv, rtl, structure, crossings, slack (setup +1.771 ns, hold
+0.036 ns), power (logic 22.055 mW, clock 6.718 mW) and goals. Three failed:

* ``rebuilt``: the abstract differed from release 1.1's. A database read from
  DEF orders the supply pins first, so the LEF held the same pins in another
  order.
* ``drc``: four mcon rules at the die's notch, away from the change::

      fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at (1100.78, 1389.92) in saft, ...
      fail rule/ct.4: 1 of 'ct.4 : mcon should covered by li' at (1607.70, 1389.92) in saft
      fail rule/ct_OFFGRID: 3 of 'x.1b : OFFGRID vertex on mcon' at (1100.78, 843.20) in saft, ...
      fail rule/m1.4: 1 of 'm1.4 : mcon periphery must be enclosed by m1' at (1607.70, 1389.92) in saft

  The router's checker adds obstructions over the notch on every layer, the
  cut layers included, to the session's database. Release 1.4's finish stage
  wrote its DEF without them, but they stay in its database, and once read
  back they were written into the change's DEF (97 more blockages) and drawn
  into its GDS.
* ``record``: ``runs/signoff.csv`` had no rows for the configuration yet.

The fix builds the change's database from the plan's, which is release
1.4's with the spares connected, encodes the nine nets' wiring into it, and
writes the DEF without the checker's obstructions before the checker runs
(commits 6d0fdc8 and 49db696). The final DEF now equals release 1.4's in
every line outside the nine nets, the LEF, scan chain and notch pin views
equal release 1.4's byte for byte, and the mask check stops on any added
blockage. The 100 MHz configuration was not run on this layout.
