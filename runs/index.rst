Runs
====

Each run is named in the figures of the release notes and has a record here
when it decided something. The overflow column counts the gcell edges at
global route that are short of real tracks, after which the flow stops. The global
router's own overflow, edges over the capacity that the layer adjustments
leave, is given in brackets where a record reads it. The detailed router
may still use those tracks. The column holds the route stage's figures, not
those of the grade report's own global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (real tracks)
     - DRC
     - Cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - 7e82d1e
     - synthesis
     - +0.23 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 447,249
   * - `place-1 <place-1.rst>`_
     - before c2badef
     - detailed placement
     - -1.41
     - -28.46
     - not run
     - 0
     - not run
     - 448,216 before scan
   * - `place-2 <place-2.rst>`_
     - c57bfbe
     - detailed placement
     - +0.39
     - 0
     - not run
     - 0 (675 edges over the adjusted capacity)
     - not run
     - 46.8% of free L
   * - `signoff-1 <signoff-1.rst>`_
     - f1543ec
     - routed, whole sign-off
     - +0.002
     - 0
     - +0.105 (ff)
     - 0
     - 4 (router 8)
     - 536,093
   * - `route-2 <route-2.rst>`_, `signoff-2 <signoff-2.rst>`_
     - 7de4a30
     - routed, whole sign-off
     - +0.400
     - 0
     - +0.104 (ff)
     - 0
     - 0
     - 550,298
   * - `eco-1 <eco-1.rst>`_, `signoff-3 <signoff-3.rst>`_
     - 4b5aa5a
     - ECO, whole sign-off, PASS
     - +0.550
     - 0
     - +0.104 (ff)
     - 0
     - 0
     - 550,290
   * - `extract-1 <extract-1.rst>`_, `clock-1 <clock-1.rst>`_, `eco-2 <eco-2.rst>`_, `signoff-4 <signoff-4.rst>`_
     - 736c19c
     - whole sign-off, FAIL on the record only
     - +0.311
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 536,857
   * - `signoff-5 <signoff-5.rst>`_
     - 736c19c
     - whole sign-off with ``--record``, PASS
     - +0.311
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 536,857
   * - `release-1 <release-1.rst>`_
     - 29c34d6
     - clean checkout, whole sign-off and ``--release``, PASS
     - +0.311
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 536,857

   * - `eco-offset-1 <eco-offset-1.rst>`_
     - 42fe38f, recorded in 07352ff
     - release 1.1 ECO on the 1.0 database, whole sign-off with ``--record``, PASS
     - +0.256
     - 0
     - +0.055 (ff)
     - 0
     - 0
     - 539,654
   * - `release-2 <release-2.rst>`_
     - 07352ff
     - clean checkout, both configurations' whole sign-off, ``--release`` of release 1.1, PASS
     - +0.256 (1.1), +0.311 (1.0)
     - 0
     - +0.055 (ff, 1.1), +0.099 (ff, 1.0)
     - 0
     - 0
     - 539,654 (1.1), 536,857 (1.0)
   * - `power-1 <power-1.rst>`_
     - 07352ff
     - power and clock network measured from release-2's sign-off outputs
     - +0.256 (release-2)
     - 0
     - +0.055 (ff)
     - 0
     - 0
     - 539,654
   * - `clock-2 <clock-2.rst>`_
     - 74d0c8a
     - clock tree stage, trunk variants, not kept
     - see record
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `signoff-6 <signoff-6.rst>`_
     - f5f6018
     - sign-off of release 1.2, OPEN (goals, rebuilt)
     - +0.121
     - 0
     - +0.112 (ff)
     - 0
     - 0
     - 538,179
   * - `release-3 <release-3.rst>`_
     - 4e232ee
     - clean-checkout make signoff, SIGNOFF OPEN
     - +0.121
     - 0
     - +0.112 (ff)
     - 0
     - 0
     - 538,179
   * - `signoff-7 <signoff-7.rst>`_
     - 9e957c9
     - sign-off, hold repaired on routed wires, OPEN (goals, rebuilt)
     - +0.112
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 528,252
   * - `power-2 <power-2.rst>`_
     - 9e957c9, 8fb5f7a
     - four power levers, not kept
     - -0.406 to +0.037
     - not read
     - not read
     - 0 (1,084 and 1,455 edges over the adjusted capacity in trials E and B)
     - not run
     - 542,271 (trial B)
   * - `clock-3 <clock-3.rst>`_
     - 9e957c9, 8fb5f7a
     - routed, four clock trials, not kept
     - +0.119 to +0.169
     - 0
     - +0.027 to +0.094 (ff)
     - 0
     - 0 (router)
     - 533,619 to 539,176
   * - `setup-1 <setup-1.rst>`_
     - 8fb5f7a
     - routed, setup trials
     - +0.140 to +0.383
     - 0
     - +0.047 to +0.068 (ff)
     - 0
     - 0 (router)
     - 536,850 to 544,154
   * - `signoff-8 <signoff-8.rst>`_
     - 8fb5f7a
     - sign-off of release 1.2, OPEN (goals, rebuilt)
     - +0.340
     - 0
     - +0.048 (ff)
     - 0 (479 edges over the adjusted capacity, by 649 tracks)
     - 0
     - 537,304
   * - `release-4 <release-4.rst>`_
     - 16b1cc3
     - clean-checkout make signoff, SIGNOFF OPEN; --release FAIL (open items)
     - +0.340
     - 0
     - +0.048 (ff)
     - 0
     - 0
     - 537,304
   * - `rebuild-1 <rebuild-1.rst>`_
     - 07352ff, 29c34d6
     - releases 1.1 and 1.0 from clean clones, SIGNOFF PASS each
     - +0.256, +0.311
     - 0
     - +0.055, +0.099 (ff)
     - 0
     - 0
     - 539,654, 536,857
   * - `signoff-9 <signoff-9.rst>`_
     - c37da6c
     - sign-off of release 1.2 after the speed grade variables, OPEN (goals, rebuilt)
     - +0.340
     - 0
     - +0.048 (ff)
     - 0 (479 edges over the adjusted capacity, by 649 tracks)
     - 0
     - 537,304
   * - `grade-1 <grade-1.rst>`_
     - c37da6c, 68a13dc
     - 100 MHz grade, global route, no sign-off
     - -1.308 at 10 ns
     - -3.083
     - -0.037 (ff, before hold repair)
     - 0 (388 edges over the adjusted capacity, by 423 tracks)
     - not run
     - 548,499 (522,155 placed, 48.95%)
   * - `impl-1 <impl-1.rst>`_
     - 50ff91f
     - first 100 MHz build, routed, sign-off's timing and power groups only
     - +0.087 at 10 ns, +1.694 at 12.5 ns
     - 0
     - +0.103 (ff)
     - 0 (445 edges over the adjusted capacity, by 550 tracks)
     - 0
     - 542,728 (514,283 placed, 48.21%)
   * - `area-1 <area-1.rst>`_
     - 50ff91f, b8fd64f
     - placement repair trials; the kept one routed, eco stage stopped
     - +0.199 at 10 ns (flow, before the eco)
     - 0
     - +0.062 (ff, flow)
     - 0 (731 edges over the adjusted capacity, by 986 tracks)
     - not run
     - 537,646 (506,755 placed, 47.51%)
   * - `lane-1 <lane-1.rst>`_
     - 50ff91f
     - lanes' sums held beside the trace banks, detailed placement
     - +0.20 (placement)
     - 0
     - not run
     - not run
     - not run
     - 514,600 placed, 48.24%
   * - `rtl-1 <rtl-1.rst>`_
     - 78d1f06
     - carry-save lanes and time units, routed twice
     - +0.100 at 10 ns (flow); -0.959 with the area-1 settings
     - 0
     - +0.079 (ff, flow)
     - 0 (1,146 edges over the adjusted capacity, by 2,021 tracks)
     - 0
     - 536,729 (500,336 placed, 46.90%)
   * - `signoff-10 <signoff-10.rst>`_
     - ad89b75
     - release 1.3's layout, SIGNOFF PASS in both grades, working checkout
     - +0.069 at 10 ns, +2.390 at 12.5 ns
     - 0
     - +0.081 (ff)
     - 0 (1,146 edges over the adjusted capacity, by 2,021 tracks)
     - 0
     - 536,729 (500,336 placed, 46.90%)

   * - `release-5 <release-5.rst>`_
     - b23d26c
     - clean-checkout make signoff, SIGNOFF PASS in both grades; --release PASS in both
     - +0.069 at 10 ns, +2.390 at 12.5 ns
     - 0
     - +0.081 (ff)
     - 0 (1,146 edges over the adjusted capacity, by 2,021 tracks)
     - 0
     - 536,729 (500,336 placed, 46.90%)

   * - `spares-1 <spares-1.rst>`_
     - before c746959
     - first layout with spare cells, stopped in the eco stage
     - -0.071 at 10 ns (flow, routed)
     - -0.071
     - +0.013 (ff, flow)
     - 0 (1,445 edges over the adjusted capacity, by 2,761 tracks)
     - 0
     - 540,984 (47.03% placed)
   * - `spares-2 <spares-2.rst>`_
     - before c746959
     - no chain ends at a spare flop; select missed, eco stage stopped
     - -0.151 at 10 ns (flow, routed)
     - -0.151
     - +0.060 (ff, flow)
     - 0 (1,425 edges over the adjusted capacity, by 2,932 tracks)
     - 0
     - 529,478 (47.03% placed)
   * - `spares-3 <spares-3.rst>`_
     - c746959
     - trace banks' clock pins two stages late; routed, sign-off's timing and power groups
     - +0.053 at 10 ns (flow); +0.038 at 10 ns, +2.054 at 12.5 ns (sign-off)
     - 0
     - +0.036 (ff)
     - 0 (1,385 edges over the adjusted capacity, by 2,426 tracks)
     - 0
     - 547,116 (501,733 placed, 47.03%)
   * - `signoff-11 <signoff-11.rst>`_
     - 2e60aa5
     - release 1.4's layout, SIGNOFF PASS in both grades, working checkout, --record
     - +0.038 at 10 ns, +2.054 at 12.5 ns
     - 0
     - +0.036 (ff)
     - 0 (1,385 edges over the adjusted capacity, by 2,426 tracks)
     - 0
     - 547,116 (501,733 placed, 47.03%)

   * - `release-6 <release-6.rst>`_
     - 96de606
     - clean-checkout make signoff, SIGNOFF PASS in both grades
     - +0.038 at 10 ns, +2.054 at 12.5 ns
     - 0
     - +0.036 (ff)
     - 0 (1,385 edges over the adjusted capacity, by 2,426 tracks)
     - 0
     - 547,116 (501,733 placed, 47.03%)
   * - `base-trace-1 <base-trace-1.rst>`_
     - 55bb48a
     - release 1.3 and 1.4 builds read and the tree stage rerun from copies, a note for the next base
     - -1.398 at the tree's start (1.3: -0.574)
     - -23.484 (1.3: -4.697)
     - not run
     - not run
     - not run
     - 547,116 against 536,729
   * - `endpoints-1 <endpoints-1.rst>`_
     - aa1781b
     - equivalence of release 1.4's netlist against the patched RTL: 3 registers differ
     - not run
     - not run
     - not run
     - not run
     - not run
     - 547,116
   * - `eco-fit-1 <eco-fit-1.rst>`_
     - before aa1781b
     - release 1.5 trial, stopped: a tapped net's met4 and via3 would change
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 547,116 (no cell changed)
   * - `eco-fit-2 <eco-fit-2.rst>`_
     - aa1781b
     - release 1.5 trial on release 1.4's layout, sign-off timing in both grades
     - +0.038 at 10 ns, +1.771 at 12.5 ns
     - 0
     - +0.036 (ff)
     - 0
     - 0 new
     - 547,116 (no cell changed)
   * - `eco-signoff-1 <eco-signoff-1.rst>`_
     - d00a0b2
     - release 1.5, whole sign-off at 80 MHz, SIGNOFF FAIL: drc at the notch, rebuilt, record
     - +1.771 at 12.5 ns
     - 0
     - +0.036 (ff)
     - 0
     - 9 mcon rule markers at the notch
     - 547,116 (no cell changed)
   * - `signoff-12 <signoff-12.rst>`_
     - 49db696
     - release 1.4 and release 1.5, SIGNOFF PASS in all four configurations, working checkout, --record
     - +0.038 at 10 ns, +1.771 at 12.5 ns (1.4: +2.054)
     - 0
     - +0.036 (ff)
     - 0 (1,385 edges over the adjusted capacity, by 2,426 tracks)
     - 0
     - 547,116 (no cell changed)
   * - `release-7 <release-7.rst>`_
     - 44b88fb
     - clean-checkout make signoff, SIGNOFF PASS in all four configurations
     - +0.038 at 10 ns, +1.771 at 12.5 ns (1.4: +2.054)
     - 0
     - +0.036 (ff)
     - 0 (1,385 edges over the adjusted capacity, by 2,426 tracks)
     - 0
     - 547,116 (no cell changed)
   * - `rx7-place-1 <rx7-place-1.rst>`_
     - 0db7db6
     - derivative, detailed placement (scratch copies to detailed route)
     - +0.26 placed at 10 ns; -0.544 routed (scratch)
     - 0 placed
     - not run
     - 0 (4,606 edges over the adjusted capacity)
     - 0 (scratch route)
     - 557,915 placed, 47.87% of free L
   * - `rx7-signoff-1 <rx7-signoff-1.rst>`_
     - 0db7db6
     - derivative, routed, whole sign-off in both grades: SIGNOFF FAIL (electrical; slack at 10 ns)
     - -0.544 at 10 ns, +1.439 at 12.5 ns
     - -8.96 at 10 ns
     - +0.032 (ff)
     - 0
     - 0
     - 598,459
   * - `signoff-13 <signoff-13.rst>`_
     - f7be16b
     - make signoff: six-channel part SIGNOFF PASS in all four configurations, both digests matched; derivative SIGNOFF OPEN in both grades
     - +0.038 at 10 ns (six-channel); -0.544 at 10 ns (derivative)
     - 0; -8.96 (derivative, 10 ns)
     - +0.036; +0.032 (ff)
     - as released; 0
     - 0
     - 547,116; 598,459
   * - `rx7-close-1 <rx7-close-1.rst>`_
     - b2612c3
     - derivative, lanes held beside their banks (scratch copies, to global route)
     - +0.25 placed, +0.024 tree stage at 10 ns
     - 0 placed
     - not run
     - global route overflow (GRT-0116)
     - not run
     - 48.33% of free L placed
   * - `rx7-close-2 <rx7-close-2.rst>`_
     - b2612c3
     - derivative, trace banks in the tree's order (scratch copy, to global route)
     - -0.465 tree stage, -0.985 global route at 10 ns
     - -11.58 global route
     - not run
     - 0 (2,987 edges over the adjusted capacity)
     - not run
     - 47.39% of free L placed
   * - `rx7-close-3 <rx7-close-3.rst>`_
     - 864ba89, d7bb454
     - derivative, lane index register and its flow settings (scratch copies, routed)
     - +0.766 tree stage, +0.319 global route, +0.368 after the eco at 10 ns
     - 0
     - +0.021 (ff, flow)
     - 0 (3,198 edges over the adjusted capacity)
     - 0
     - 47.33% of free L placed
   * - `rx7-signoff-2 <rx7-signoff-2.rst>`_
     - bdd10b6
     - derivative, routed, whole sign-off in both grades: SIGNOFF PASS in both
     - +0.365 at 10 ns, +1.865 at 12.5 ns
     - 0
     - +0.014 (tt)
     - 0
     - 0
     - 608,190
   * - `release-8 <release-8.rst>`_
     - b40f96b
     - clean-checkout make signoff, SIGNOFF PASS in all six configurations, the derivative's also at ``--release``
     - +0.038 at 10 ns (six-channel); +0.365 at 10 ns, +1.865 at 12.5 ns (derivative)
     - 0
     - +0.036 (ff); +0.014 (tt)
     - as released; 0
     - 0
     - 547,116; 608,190

   * - `r17-place-1 <r17-close-1.rst>`_
     - 614cb92 (flow of ad0cac3)
     - six-channel part from its patched RTL, release 1.4's settings (scratch, routed)
     - +0.597 placed, +0.380 tree stage, -0.190 global route, +0.171 routed at 10 ns
     - 0
     - +0.056 (ff, flow)
     - 0
     - 0
     - 48.95% of free L placed, over the window
   * - `r17-close-1 <r17-close-1.rst>`_
     - 323366d, 71e812f
     - six-channel part, slack to area and 1.0 ns tree margin (scratch, routed); eco stopped on seven slew pins
     - +0.125 placed, +0.728 tree stage, +0.111 global route, +0.371 routed at 10 ns
     - 0
     - +0.056 (ff, flow)
     - 0
     - 0
     - 47.81% of free L placed
   * - `r17-close-2 <r17-close-1.rst>`_
     - 71e812f
     - six-channel part, with the eco's detour buffers: closed
     - +0.113 after the eco at 10 ns
     - 0
     - +0.065 (ff, flow)
     - 0
     - 0
     - 47.81% of free L placed, 51.83% routed
   * - `r17-rx7-1 <r17-rx7-5.rst>`_
     - 614cb92
     - derivative from its patched RTL, release 1.6's settings, notch derived at 821.44 um (routed, stopped)
     - +0.534 tree stage, -0.333 global route, -1.563 routed at 10 ns
     - -49.3
     - +0.090 (ff, flow)
     - 0 (5,889 edges over the adjusted capacity)
     - not run
     - 47.84% of free L placed
   * - `r17-rx7-2 <r17-rx7-5.rst>`_
     - 71e812f
     - derivative on release 1.6's outline (routed, stopped)
     - -0.397 global route, -0.011 first detailed route, -1.067 after its repairs at 10 ns
     - -8.5
     - +0.034 (ff, flow)
     - 0
     - not run
     - 47.39% of free L placed
   * - `r17-rx7-3 <r17-rx7-5.rst>`_
     - 71e812f, route stage buffering detours (not kept)
     - derivative, detoured nets buffered in the route stage (routed, stopped)
     - -1.673 routed at 10 ns
     - -31.8
     - +0.037 (ff, flow)
     - 0
     - not run
     - 47.39% of free L placed
   * - `r17-rx7-4 <r17-rx7-5.rst>`_
     - 8c51002 with scratch regions
     - derivative, five register boxes (four stopped at global route, one at the eco)
     - +0.065 routed at 10 ns with units 5 and 7 held below the channel
     - 0
     - +0.063 (ff, flow)
     - 0 for that box; 100 and 133 edges short of tracks for two others
     - 0
     - 47.09% to 47.44% of free L placed
   * - `r17-rx7-5 <r17-rx7-5.rst>`_
     - fadbf25
     - derivative, eco in rounds: closed
     - +0.041 after the eco at 10 ns
     - 0
     - +0.044 (ff, flow)
     - 0
     - 0
     - 47.14% of free L placed

   * - `r17-signoff-1 <r17-signoff-1.rst>`_
     - fadbf25 (layouts)
     - both grades of the six-channel part and the derivative's 80 MHz grade, with the record written: SIGNOFF PASS in all three; the derivative's spare check missed
     - +1.615 at 12.5 ns, +0.115 at 10 ns (six channels); +1.541 at 12.5 ns (derivative)
     - 0
     - +0.056 (ff); +0.063 (ff)
     - 0
     - 0
     - 552,868; 591,945
   * - `r17-rx7-6 <r17-rx7-5.rst>`_
     - 9eb9cc7, 28386d8, scratch settings
     - derivative, four spare plans, each a new placement (none closed)
     - -1.421 to +0.316 at global route, -0.210 after the eco at best
     - not read
     - +0.035 (ff, flow) at best
     - 0, or one edge short of tracks
     - 0
     - 47.07% to 47.33% of free L placed

   * - release-9 (in `release-10 <release-10.rst>`_)
     - c094ccb
     - clean-checkout make signoff, stopped in the six-channel part's first sign-off: the derivative's digest predated the eco's mended detour step
     - not run
     - not run
     - not run
     - 0
     - not run
     - not read
   * - `release-10 <release-10.rst>`_
     - 56685bf
     - clean-checkout make signoff of release 1.7, SIGNOFF PASS in all four configurations; the derivative's spare step failed
     - +1.615 at 12.5 ns, +0.115 at 10 ns (six channels); +1.543 at 12.5 ns, +0.043 at 10 ns (derivative)
     - 0
     - +0.056 (ff); +0.062 (ff)
     - 0
     - 0
     - 552,868; 591,941
   * - `r17-signoff-2 <r17-signoff-2.rst>`_
     - 58d753c
     - clean-checkout make signoff with the derivative's spare miss listed: SIGNOFF PASS in all four configurations, record checks passed, the derivative's spare step open, make signoff OPEN
     - as release-10
     - 0
     - as release-10
     - 0
     - 0
     - 552,868; 591,941
   * - `drc-1 <drc-1.rst>`_
     - b78c366, 372e771, 7b5c1cb
     - the kit's rules on release 1.7's GDS (1,984 and 2,248 via3 markers at the SRAM ring corners, which sign-off's drc passed), and on the layouts with the grid's vias there taken out (ir failed, 5.114%) and drawn on the SRAMs' cuts (gds-drc passes)
     - as release-10
     - 0
     - as release-10
     - 0 (the derivative's grid-stage try: 4)
     - 0
     - 552,868; 591,941
   * - `release-11 <release-11.rst>`_
     - 7b5c1cb
     - clean-checkout make signoff of release 1.8, SIGNOFF PASS in all four configurations, gds-drc passed in both parts; the derivative's spare step open, make signoff OPEN
     - +1.615 at 12.5 ns, +0.115 at 10 ns (six channels); +1.543 at 12.5 ns, +0.043 at 10 ns (derivative)
     - 0
     - +0.056 (ff); +0.062 (ff)
     - 0
     - 0
     - 552,868; 591,941

``runs/signoff.csv`` holds the figures that the record check compares. The
``saft``, ``saft_100mhz``, ``saft_rx7`` and ``saft_rx7_100mhz`` rows are
release 1.8's, written by run release-11 with the values that run
release-10 had written for release 1.7. The ``saft_fit_eco`` and
``saft_fit_eco_100mhz`` rows of release 1.5 (run signoff-12) stay for its
configurations, which run at commit 44b88fb. Release 1.4's and 1.6's rows
(runs signoff-11 and rx7-signoff-2) are in the file at their commits. Release 1.3's rows (run
signoff-10) and release 1.2's rows (run signoff-8) are in the file at their
commits. Release 1.0's rows (run signoff-5) and release
1.1's (run eco-offset-1) are in the file at those releases' commits.


Verification runs: `mutants-4 <mutants-4.rst>`_ (the derivative's seed-2
survivors, one caught in four states and six shown unreachable), `xcheck-2
<xcheck-2.rst>`_ (release 1.5's four-state run on its own RTL, and every
register checked at time zero in the runs from random states), `ci-rx7-1 <ci-rx7-1.rst>`_ (CI with the derivative from a clean
clone, 33 steps in 1,303 s), `ci-rx7-2 <ci-rx7-2.rst>`_ (CI with the closed derivative, 34
steps in 972 s), `ci-r17-1 <ci-r17-1.rst>`_ (CI of release 1.7, 32 steps in
1,081 s), `ci-r17-2 <ci-r17-2.rst>`_ (CI with the derivative's spare miss
listed and the spare check's new cases, 32 steps in 997 s), `ci-r18-1 <ci-r18-1.rst>`_ (CI of
release 1.8 with the design-rule check's cases, 33 steps in 746 s), `endpoints-1 <endpoints-1.rst>`_ (the registers whose
next state release 1.5 changes), `base-trace-1 <base-trace-1.rst>`_ (release
1.4's area and tree-stage start against release 1.3, a note for the next
base), `rebuild-3 <rebuild-3.rst>`_ (release 1.3 from a clean
clone, SIGNOFF PASS in both grades as released), `equiv-1 <equiv-1.rst>`_ (release 1.3's hand-off netlist
proved equal to the RTL), `proof-1 <proof-1.rst>`_ (the carry-save time
unit against the former one, in parts), `rebuild-2 <rebuild-2.rst>`_ (release 1.2 from a clean
clone, SIGNOFF OPEN as released), `mutants-1 <mutants-1.rst>`_ (mutants and coverage),
`mutants-2 <mutants-2.rst>`_ and `mutants-3 <mutants-3.rst>`_ (the
survivors, and the proof that mutant 20 is masked).
