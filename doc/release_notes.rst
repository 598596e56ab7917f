Release notes
=============

Every release of ``saft`` is one commit of this repository. It is built from
a clean clone of that commit into an empty build folder by ``make signoff``.
A part is signed off only where each of its sign-off configurations gives
SIGNOFF PASS and each of the project's own steps in ``make signoff``
passes; a miss listed in ``signoff/pending`` leaves its part open, not signed
off. Each figure below names the run that measured it and that
run's commit. The records of the runs are in the run table. Release 1.8 is
the current release of both the six-channel part and its seven-channel
derivative.

Release 1.8
-----------

Release 1.8 is release 1.7's placement and routing of both parts with the
power grid's vias inside the SRAMs' outlines drawn anew:

* Release 1.7's power grid put a 4 by 4 array of 0.2 um via3 cuts at a 0.4
  um pitch where each met3 or met4 stub crosses an SRAM's supply ring at its
  corner, inside the SRAM's outline. The SRAM's own layout has a 3 by 3
  array at a 0.68 um pitch there, about the same centre, so the cuts lay
  0.08 um off each other, merged into shapes that are not rectangles and
  stood 0.12 um apart: 1,984 markers of the kit's via3.1, via3.1_a and
  via3.2 in the six-channel part and 2,248 in the derivative (run drc-1).
  The finish stage now draws each of these vias as a 3 by 3 array at a 0.68
  um pitch about its own centre, with the same metal (56 in the six-channel
  part, 64 in the derivative), so its cuts are the SRAM's own
  (``flow/finish.tcl``, commit 7b5c1cb). The link from each stub to the
  ring stays, and the static drop of the turned trace banks rests on it.
  Placement and routing are those that the grid stage's own vias give.
* Sign-off's drc takes the kit's SRAMs as black boxes and notes that it does
  not check inside them; it passed on release 1.7's layouts. ``make
  gds-drc`` (``scripts/gds_drc.py``) now runs the kit's ``sky130A_mr.drc``
  (front end, back end and grid) on each SRAM's outline, grown by 5 um, cut
  out of the final GDS with the SRAMs' layouts merged in and pin and fill
  shapes counted as metal, and fails on each marker that touches an
  outline. It is a step of ``make signoff`` for both parts and stands in
  where sign-off's drc does not look (row ``saft-gds-drc`` of
  ``signoff/pending``, a ``tool:`` row). ``make gds-drc-test``, a step of
  ``make signoff`` and of CI, sees it fail on a via array laid 0.08 um over a
  stand-in macro's and pass a via whose metal is drawn as pin shapes alone.

Both parts' GDS differ from release 1.7's in the ``via3`` layer alone (a
KLayout XOR of every layer), and the six-channel final DEF in those vias
alone; the netlists, parasitics, timing models, abstracts and scan chains
are release 1.7's (run drc-1, and the integration notes, section What
release 1.8 changes for the chip).

============================  ========  ======  ===========  ==============  ==========================
Part                          Channels  Macros  Cells        Bounding box    Sign-off
============================  ========  ======  ===========  ==============  ==========================
six-channel, release 1.8      6         7       41,482       2114.6 by       signed off, both grades
                                                             1936.6 um
seven-channel, release 1.8    7         8       43,715       2585.7 by       not signed off: SIGNOFF
                                                             1936.6 um       PASS in both grades, the
                                                                             spare miss listed
============================  ========  ======  ===========  ==============  ==========================

Sign-off
~~~~~~~~

Release 1.8 is commit 7b5c1cb. Its clean-checkout ``make signoff`` (run
release-11, of commit 7b5c1cb) gave SIGNOFF PASS in all four configurations,
``make gds-drc`` passed on both parts, and every figure equals release 1.7's
but the static drop:

==============================  ==================  ==================  ==================  ==================
Figure                          Six, 80 MHz         Six, 100 MHz        Derivative, 80 MHz  Derivative,
                                                                                            100 MHz
==============================  ==================  ==================  ==================  ==================
setup at ss, 5% OCV, 375 ps     +1.615 ns           +0.115 ns           +1.543 ns           +0.043 ns
hold, worst corner              +0.056 ns (ff)      +0.056 ns (ff)      +0.062 ns (ff)      +0.062 ns (ff)
scan shift setup at ss          +6.359 ns           +3.859 ns           +6.036 ns           +3.536 ns
static IR drop, VPWR            1.50%               1.62%               1.53%               1.66%
power at ss (SRAMs assumed)     118.3 mW (95.7)     130.2 mW (102.1)    135.8 mW (110.2)    149.6 mW (117.7)
logic / clock power             22.556 / 7.11 mW    goals at 80 MHz     8.39 mW clock       10.48 mW clock
cell area                       552,868 um2         one layout          591,941 um2         one layout
DRC (sign-off), pins over a     0, 0                0, 0                0, 0                0, 0
limit
``make gds-drc``                0 on 7 outlines     one layout          0 on 8 outlines     one layout
sign-off                        SIGNOFF PASS        SIGNOFF PASS        PASS                PASS
project steps                   all pass            all pass            spare step open     one layout
signed off                      yes                 yes                 no                  no
==============================  ==================  ==================  ==================  ==================

The whole GDS of each part, not only the SRAMs' outlines, gives no marker
under the kit's deck with front end, back end and grid (run drc-1). The
six-channel part's 24 project steps all pass, so it is signed off in
both grades. The derivative's spare step is open on its listed miss, as in
release 1.7, so the derivative is not signed off, and ``make signoff`` ends
OPEN.

Weaknesses of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's drc does not check inside the kit's SRAMs. ``make gds-drc``
  checks their outlines grown by 5 um and counts no marker that lies wholly
  in that margin, where the cut leaves shapes cut short; those places are
  left to sign-off's drc. Like sign-off's drc it leaves the density rules
  out, and it does not run the deck's seal ring and floating-metal rules.
* The finish stage draws the grid's vias on the SRAMs' cuts on the strength
  of the two SRAM layouts that the kit has now: a 3 by 3 array at a 0.68 um
  pitch about the centre of the grid's via at each ring corner. It stops on
  any other via inside an SRAM, and ``make gds-drc`` holds the result to the
  kit's rules, but a changed SRAM layout or strap width would need the
  drawing again. The stages before the finish stage see the grid's 4 by 4
  arrays.
* The grid's vias at the SRAM ring corners have nine cuts where they had
  sixteen, and the static drop on VPWR rose by 0.01 to 0.02 points, to
  1.50%, 1.62%, 1.53% and 1.66% (run release-11).
* The weaknesses of release 1.7 stand, the derivative's spare miss among
  them.

Release 1.7
-----------

Release 1.7 lays both parts out anew from their RTL, with two changes below
the metal:

* ``cmd_ready`` is low from the second rising edge of ``core_clk`` after
  ``core_rst_n`` falls, the edge at which the synchronised reset rises, so no
  word is taken at the third edge, which clears the decoder. Before, a word
  presented in the cycle after the second edge was taken at the third and
  lost. The change is in ``eco/rtl.patch`` (commit 614cb92), from which both
  parts are built, and ``rtl/`` and ``tb/`` stay as release 1.4 released
  them. The bench now fails on a high ``cmd_ready`` in that cycle, and the
  ``core_reset`` run sends an ``ELEMENT`` word there, followed by a frame
  that shows whether it took effect (``eco/tb.patch``,
  ``eco/gen_cases.patch``). Both parts' benches fail on the RTL before the
  change and pass after it.
* The approved cell list removes every AND-OR and OR-AND gate with four or
  five inputs by its Liberty function, so ``a2bb2o_2``, ``a2bb2oi_2``,
  ``o2bb2a_2`` and ``o2bb2ai_2`` leave the list (commit 56f3cfd). Release 1.4's
  netlist held 3,591 of them, about 9% of its cell area, and the cell-list
  check passed them because it read the same list. Its cases now hold an
  ``a2bb2o_2`` and an ``o2bb2a_2``, which the check reported as approved
  before the change.

The six-channel part is no longer release 1.4's layout with release 1.5's
metal change: it is built from the patched RTL by the flow, as the derivative
is. Release 1.5's change (``eco/eco.mk``, ``flow/eco_fit*.tcl``,
``signoff/saft_fit_eco*.toml`` and the digests ``eco/base.sha256`` and
``eco/views.sha256``) stays in the tree, outside the build and CI, and runs
at commit 44b88fb, on release 1.4's layout.

============================  ========  ======  ===========  ==============  ==========================
Part                          Channels  Macros  Cells        Bounding box    Sign-off
============================  ========  ======  ===========  ==============  ==========================
six-channel, release 1.7      6         7       41,482       2114.6 by       signed off, both grades
                                                             1936.6 um
seven-channel, release 1.7    7         8       43,715       2585.7 by       not signed off: SIGNOFF
                                                             1936.6 um       PASS in both grades, the
                                                                             spare miss listed
============================  ========  ======  ===========  ==============  ==========================

Closure
~~~~~~~

The cells that replace the removed gates add about 3.7% to the six-channel
netlist and 2.5 points to its placement. With release 1.4's settings the
placement came to 48.95% of the free L area, over the window of 44 to 48%
(run r17-place-1). Both parts now take the settings with which release 1.6
closed the derivative: the router's placement setting that gives slack
beyond the target to area, 1.0 ns of setup margin after the tree, and the eco
step that buffers a net routed over three times the span of its pins (runs
r17-close-1 and r17-close-2). The six-channel part places at 47.81%.

The derivative's outline stays release 1.6's slot: the notch's south edge is
a setting at 824.16 um, where the new netlist would have moved it one row
down. The larger netlist placed the fit unit in the north-east of the corner
square and time units 5 and 7, which read the upper curve copies' north
ports, 0.5 mm south-west of the channel down which their data comes, and
the router took 50 nets round the curve group (runs r17-rx7-1 to r17-rx7-3).
The registers of units 5 and 7 are now held below the channel's foot, and
the eco stage runs again from its own result while only pins near a limit
are left (runs r17-rx7-4 and r17-rx7-5). The derivative places at 47.14%.

That layout misses one spare target: a read register of ``u_curve1`` stands
227.4 um from the nearest full cluster, over the 200 um that the spare check
holds. Global placement left three of time unit 6's registers in the notch,
the plan anchored clusters on them, and the placer moved the clusters near
``u_curve1``'s read registers in the crowded rows of the units' box. No other
plan that was tried closed timing (run r17-rx7-6).

The eco's detour step now skips points of a route that lie off the core: one
trial, and the second eco round of this layout itself, had put a buffer at
the block's corner. With the step mended that buffer stands on its net's
route, and the layout closes at +0.044 ns on the flow's timer.

Sign-off
~~~~~~~~

Release 1.7 is commit 56685bf. Its clean-checkout ``make signoff`` (run
release-10) gave SIGNOFF PASS in all four configurations, and its
six-channel figures equal those of run r17-signoff-1:

==============================  ==================  ==================  ==================  ==================
Figure                          Six, 80 MHz         Six, 100 MHz        Derivative, 80 MHz  Derivative,
                                                                                            100 MHz
==============================  ==================  ==================  ==================  ==================
setup at ss, 5% OCV, 375 ps     +1.615 ns           +0.115 ns           +1.543 ns           +0.043 ns
hold, worst corner              +0.056 ns (ff)      +0.056 ns (ff)      +0.062 ns (ff)      +0.062 ns (ff)
scan shift setup at ss          +6.359 ns           +3.859 ns           +6.036 ns           +3.536 ns
static IR drop, VPWR            1.48%               1.61%               1.51%               1.64%
power at ss (SRAMs assumed)     118.3 mW (95.7)     130.2 mW (102.1)    135.8 mW (110.2)    149.6 mW (117.7)
logic / clock power             22.556 / 7.11 mW    goals at 80 MHz     8.39 mW clock       10.48 mW clock
cell area                       552,868 um2         one layout          591,941 um2         one layout
placed / routed utilization     47.81% / 51.83%     one layout          47.14% / 51.13%     one layout
mutants, all / control          96.7% / 100%        96.7% / 100%        96.7% / 100%        96.7% / 100%
coverage, lines / branches      100% / 99.71%       100% / 99.71%       100% / 99.71%       100% / 99.71%
DRC, pins over a limit          0, 0                0, 0                0, 0                0, 0
sign-off                        SIGNOFF PASS        SIGNOFF PASS        PASS                PASS
project steps                   all pass            all pass            spare step open     one layout
signed off                      yes                 yes                 no                  no
==============================  ==================  ==================  ==================  ==================

Both configurations of each part give SIGNOFF PASS, and the six-channel
part's project steps all pass, so it is signed off in both grades. All of
the derivative's project steps pass but the spare check, which misses on the
one register above. That miss stands in ``signoff/pending`` as row
``saft_rx7-spares``, with which the step is open and ``make signoff`` ends
OPEN (run r17-signoff-2), so the derivative is not signed off in either grade. The six-channel
part's logic power has 0.9% left under release 1.3's goal of 22.76 mW.

Weaknesses of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

* The six-channel part synthesizes to 41,482 standard cells, 9.2% over the
  plan of about 38,000, since each of release 1.4's 3,591 mixed-polarity
  AND-OR and OR-AND gates is built from two or three smaller cells. The
  locked ceiling of twice the plan holds.
* Setup at 10 ns is +0.115 ns in the six-channel part and +0.043 ns in the
  derivative, against release 1.6's +0.365 ns. Only one placement seed was
  run for each setting, and the settings of both parts were judged on this
  one netlist.
* One register of the derivative, ``u_curve1.p0_rdata[22]``, is 227.4 um
  from the nearest full spare cluster, over the 200 um target. The miss
  stands in ``signoff/pending``, so the derivative is not signed off. A fix
  of its read path would need a spare from 27 um further. Every other
  register is within reach, and the channel registers within 170 um of a
  small cluster.
* The derivative's closure rests on a box for the registers of time units 5
  and 7 and on the eco's second round, and every spare plan that moved its
  placement lost timing. A later netlist may place otherwise.
* The derivative's clock tree has a mean insertion delay of 7.91 ns at ss
  with 1.40 ns of skew across its registers, against 6.02 ns and 0.43 ns in
  the six-channel part. The chip balances its own flops to that mean.
* The decoder's take term and clock-gate enable now follow the synchronised
  reset through its buffer tree. The enable was the worst path at global
  route in both parts, and it keeps +0.48 ns after routing in the
  six-channel part.
* The bench checks ``cmd_ready`` low in the cycle after the second edge of a
  core reset's fall, but still takes either value in the cycle after the
  second edge of its rise, and it does not check the status flags in the
  cycle after the second edge. On the RTL before the change the new check
  stops the runs at their first reset, so case 10's own miss was seen only
  with the check taken out.
* The AND-OR rule covers four and five inputs, as the specification says.
  The six-input two-level forms are outside it: ``a222oi`` goes by the drive
  rule and ``mux4_2`` stays approved.

Release 1.6, seven channels
---------------------------

Release 1.6 is a derivative of the block for a seven-element receive array,
at ``N_RX`` = 7. It has release 1.5's function with eight time units, seven
lanes, four curve copies and four trace banks, eight SRAM macros, and an
outline of its own (the specification's section Seven-channel derivative, the
interface description's section of the same name, and the integration notes'
section of the same name for the chip). It is built as a copy of the project
in ``build/rx7``, from release 1.5's sources with the patches of ``rx7/``
(RTL, bench, model, case generator, the four-state and scan-shift benches,
and the flow), so that nothing that builds releases 1.4 and 1.5 changes.
``eco/base.sha256`` and ``eco/views.sha256`` hold release 1.4's final DEF
and netlist and release 1.5's hand-off views, and ``make signoff`` checks
both after the derivative has run. One layout is built for 10 ns and judged
in both grades (``signoff/saft_rx7.toml`` and
``signoff/saft_rx7_100mhz.toml``). Release 1.6 is commit b40f96b, at
SIGNOFF PASS in both grades, also at ``--release``, from a clean checkout
whose ``make signoff`` also gave SIGNOFF PASS in the six-channel part's four
configurations with both digests matched (run release-8). Its figures are
those of run rx7-signoff-2 (commit bdd10b6), which the record check holds.

============================  ===========  ===============  =======  ==============  ======================
Part                          Channels     Macros           Cells    Bounding box    Sign-off
============================  ===========  ===============  =======  ==============  ======================
six-channel, release 1.5      6            7                37,785   2114.6 by       PASS at 80 and
                                                                     1936.6 um       100 MHz (release-7)
seven-channel, release 1.6    7            8                41,286   2585.7 by       PASS at 80 and
                                                                     1936.6 um       100 MHz (release-8)
============================  ===========  ===============  =======  ==============  ======================

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL was frozen at ``rx7/rtl.patch`` of commit b2612c3,
after its first full pass from synthesis to a routed layout with a whole
sign-off in both grades (runs rx7-place-1 and rx7-signoff-1). It changed once
after the freeze, at commit 864ba89, with run rx7-signoff-1's setup miss as
its reason: each lane registers its sample index and range flag instead of
the two times, so that the wire to its trace bank follows a register. The
latency stays 24 cycles and the ports see the same values cycle for cycle.
The change was read once by a reader with only the specification and the
change (design review, section Release 1.6 lane index register), and ``make
rx7-lane-proof`` proves the new lane's bank select and address equal to the
six-channel lane's while offsets change only between frames. The outline is
derived from the netlist, so it followed the 224 registers that the change
removed:

==============================  ===============================  ===============================
Figure                          At the freeze (rx7-place-1)      Closed layout (rx7-close-3)
==============================  ===============================  ===============================
bounding box                    2585.66 um by 1936.64 um         the same
die area of the bounding box    5.0075 mm2 (5,007,493 um2)       the same
notch                           1435.66 um by 1107.04 um, 31.7%  1435.66 um by 1112.48 um, 31.9%
notch inner corner              (1150.00, 829.60)                (1150.00, 824.16)
core L area                     3.3934 mm2                       3.3856 mm2
free L area                     1.1655 mm2                       1.1577 mm2
starting utilization            46.07%                           45.99%
standard cells after synthesis  41,374 (7,725 registers)         41,286 (7,501 registers)
==============================  ===============================  ===============================

Closing 10 ns
~~~~~~~~~~~~~

The first routed layout missed 10 ns by 0.544 ns on 44 endpoints, all in the
lanes, whose index sums and products carried 1 to 2 mm of wire between the
time units and the trace banks (run rx7-signoff-1). Three attempts were made,
each judged at placement and global routing:

===========  =================================  ===================================
Run          Change                             Result at 10 ns
===========  =================================  ===================================
rx7-close-1  every lane held beside its bank    global routing overflowed, and the
                                                index sum alone fills the cycle
rx7-close-2  trace banks in the tree's order    -0.985 ns at global route, the miss
                                                moves to other lanes' sums
rx7-close-3  the lane's index registered, with  +0.368 ns routed, 47.33% placed
             the banks in the tree's order
===========  =================================  ===================================

The closed layout (run rx7-close-3) takes the lane index register, the banks
in the tree's order (0, 1, 2, 3 from the west), the router's own placement
setting that gives slack beyond the target to area (``tools/place_repair.tcl``),
which keeps the placement at 47.33% inside the window of 44 to 48%, and a
setup margin of 1.0 ns after the tree for what global routing takes. The eco
stage gives a net routed over three times the span of its pins a buffer on
its route. Three nets from below the curve group into the channel between its
rows were routed round the group's east side, 2.9 mm for 0.46 mm, and the
repairs had left them at the slew limit. The first pass's settings that
handed setup misses and limit pins on to sign-off are gone, so the
derivative's stages stop on them as the six-channel part's do.

Sign-off
~~~~~~~~

From run rx7-signoff-2 (commit bdd10b6), on the layout that the
clean-checkout ``make signoff`` of the release builds again:

==============================  =================================  ==================
Figure                          80 MHz grade                       100 MHz grade
==============================  =================================  ==================
setup at ss, 5% OCV, 375 ps     +1.865 ns at 12.5 ns               +0.365 ns at 10 ns
hold, worst corner (tt)         +0.014 ns                          +0.014 ns
scan shift setup at ss          +7.274 ns                          +4.774 ns
pins over a slew or load limit  0                                  0
static IR drop, VPWR            1.52%                              1.65%
power at ss (SRAMs assumed)     136.6 mW (110.2)                   150.6 mW (117.7)
clock power                     8.84 mW                            11.04 mW
DRC                             0                                  0
mutants, all / control          96.7% / 100%                       96.7% / 100%
coverage, lines / branches      100% / 99.71%                      100% / 99.71%
burst, latency                  4,096 sums in 4,096 cycles, 24     the same
placed / routed utilization     47.33% / 52.53%                    one layout
hold buffers                    2.33% of the cell area (limit 8%)  one layout
sign-off                        SIGNOFF PASS                       SIGNOFF PASS
==============================  =================================  ==================

``signoff/pending`` holds no row of the derivative. The derivative's
project steps all pass: utilization placed and routed, hold buffers, spares,
the cell list in every netlist and the routed DEF, equivalence of the
hand-off netlist to the patched RTL, the four-state simulation, scan shift
through the nine chains, the notch pin order, the cases, the runs from random
states and the check that their start reaches every register, the lane proof,
the seed-2 survivors' checks, the views' part check, the chip view and the
views digest.

Hand-off
~~~~~~~~

``make rx7-views`` builds the derivative's hand-off from the layout as it
stands, without running the layout again: GDS, LEF and pins LEF, Liberty and
SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, netlist and power
netlist, SDCs for func and shift in both grades, the notch pin order, the
cell-list report and the scan chains. Each view is checked to be of the
seven-channel part with its eight macros. The chip view is committed as
``abstract/saft_rx7.lef`` and ``abstract/saft_rx7_pins.lef``, and sign-off's
``rebuilt`` check holds the pins view in both grades. ``rx7/views.sha256`` is
the digest of the 19 hand-off files, with GDS and SPEF read without their
write dates, and the derivative's sign-off runs ``rx7-views-check`` and
``rx7-views-test``, which shows a changed Liberty value and a changed GDS
text stopping the check. The integration notes give the ports that differ,
the notch pin order, the macros, the power assumed for them and the port
budgets by grade.

Verification
~~~~~~~~~~~~

* The second mutant draw (seed 2) still gives 27 of 30 and 16 of 20 in
  sign-off's count, and each of its seven survivors is now answered (run
  mutants-4). Mutant 24, the sums phase without its reset, is caught by the
  derivative's four-state simulation, which sign-off's two-state draw does
  not count. The FIFO full-flag mutant (13) cannot be reached at the 2:1
  ratio: the write side sees at most 3 words held in 96 probe runs, and the
  flag needs 5 or 7. Mutants 15, 91, 93, 102 and 107 change only state that
  no result reads. A probe of all 15 bench runs checks this at every
  sign-off, and 15 and 102 are also proved on their own modules. The default
  draw is 29 of 30 and 20 of 20, with release 1.5's mutant 20 as its
  survivor.
* The runs from random states stay two-state. Every register bit of the RTL
  (7,641 in the derivative with the lane index register, 7,204 in release
  1.5) is shown known at time zero and seen at 0 and at 1 over 32 starts of
  the runs' own command, and the check stops on four-state starts and on a
  cut dump (run xcheck-2).
* ``make signoff`` now also runs release 1.5's four-state simulation on
  release 1.5's RTL, with a copy of the bench that expects the refused
  ``FIT`` (``eco/xcheck.patch``). Release 1.4's RTL and the unpatched bench
  each fail it at that ``FIT`` (run xcheck-2). Release 1.5's own release run
  (release-7) did not cover it: its four-state run was on release 1.4's RTL.

Weaknesses of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold has 14 ps at the typical corner and 21 ps at ff in sign-off, and the
  100 MHz grade keeps +0.365 ns of setup. Only one placement seed was run
  for each closure setting, so the spread between builds is not known.
* The strip of about 110 um beside the notch stays soft-blocked under the
  six-channel rule, about 0.1 mm2 of the free area. The column beside
  ``u_curve0`` is over its capacity in the global routes, and the nets that
  it cannot take are routed round the curve group and buffered by the eco
  stage.
* The trace select is still the AND of the flag line's ``valid_15`` and the
  lane's range flag (design review LR-5).
* The decoder's element and ``WEIGHT`` bounds follow ``N_RX`` in the
  derivative, so at ``N_RX`` = 5 its RTL and model refuse a ``WEIGHT`` to
  channel 5, which the six-channel part takes. The derivative is built and
  tested at 7 only, and ``u_trace3`` is instantiated at every ``N_RX``.
* Of the seed-2 survivors, the proofs for the FIFO (13), 93 and 107 were
  undecided, and 91 rests on the unit's structure and a probe (run
  mutants-4).
* The random-start check leaves out the kit's clock-gate latches and the SRAM
  contents.
* The one uncovered branch, the else of ``if (busy)`` in ``capture_core``,
  cannot be reached in function mode, because its gated clock runs only when
  armed or busy.

First full pass
~~~~~~~~~~~~~~~

The derivative's first routed layout (runs rx7-place-1 and rx7-signoff-1,
commit 0db7db6) met 12.5 ns with +1.439 ns and missed 10 ns by 0.544 ns, with
one slew pin 1 ps over its limit in both modes. Its first pass handed setup
misses and the eco stage's limit pins on to sign-off, so that every check
ran, and both misses stood in ``signoff/pending`` until the closure above.
``make signoff`` at the freeze commit (run signoff-13) gave SIGNOFF PASS in
the six-channel part's four configurations with both digests matched.

Release 1.5
-----------

Release 1.5 is commit 44b88fb, at SIGNOFF PASS in all four configurations
(run release-7). It refuses a ``FIT`` taken while fewer than three pairs are
held, as every other command whose precondition fails is refused. Release
1.4 ran such a fit and rejected it (the interface description, section
Commands). The change is made on release 1.4's routed and filled layout in
``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3`` alone, with five
spare cells of cluster f8, so release 1.4's base masks and its ``via3`` to
``met5`` serve release 1.5 in both grades. ``rtl/``, ``tb/`` and ``model/``
are release 1.4's. The RTL, bench, model and case generator changes are
patches in ``eco/`` that ``make`` applies to copies under ``build/eco``. The
section below describes the change and carries its tables
(``doc/eco_figures.rst``, generated by ``make eco-figures`` at commit
44b88fb).

The change on release 1.4's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 refuses a ``FIT`` taken while fewer than three pairs are held
(the specification's section Solve in floating point, and the interface description). It is the
first use of the spare cells, made on release 1.4's routed and filled layout
in ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3`` alone. The
RTL, bench, model and case generator changes are patches in ``eco/`` that
``make`` applies to copies, and ``rtl/``, ``tb/`` and ``model/`` stay as
released.

The change starts only from a rebuild of release 1.4 whose final DEF and
netlist equal the SHA-256 of ``eco/base.sha256`` (run release-6). An
equivalence run of that netlist against the patched RTL names the registers
whose next state differs, and the stage changes exactly those:

* ``u_decode.fit_start``: its data before the synchronous reset becomes
  "``FIT`` header taken and three pairs or more";
* ``u_decode.stat_fit_reject``: its clear term takes the same net in place of
  the header alone;
* ``u_decode.state[1]``: its data before the reset is forced low where a
  ``FIT`` header with too few pairs is taken, so the state goes to
  ``REFUSED`` (4) in place of ``FIT`` (6). Both lie at 4 or above, so
  ``cmd_ready``, ``stat_busy`` and ``stat_cmd_error`` need no change.

The stage (``flow/eco_fit.tcl``) finds each register's reset gate from the
loads of the core reset synchronizer, the inverted header net as the data of
the fit start pulse's reset gate, and the pair count below three by
evaluating the fit unit's own test over all 128 counts. Every new term sits
ahead of its register's reset gate. The full cluster with the shortest
late-side wire, from the header's driver to the spare and on to the farthest
of the three reset gates, gives the spares. The inverse of the pair count in
the base runs on ``met4``, so a spare ``nor2_2`` with one input left tied low
gives a local one (run eco-fit-1).

The nets that the change may reroute are listed in ``eco/fit_nets.txt``
before it runs: the new nets, the cut tie net, and the nets that lose or gain
a pin. No clock or supply net is among them. They are routed on ``met1`` to
``met3`` in a copy of the layout in which every other net is special wiring,
which the router leaves alone, and their wiring is spliced back. The stage
stops on a net outside the list, on any wire or via of ``via3`` or above, on
changed supply wiring, and on a new checker marker or antenna violation. In
the GDS, only the six masks differ. A new path that missed hold would need
the cluster's ``buf_2``, and a net that broke the antenna rule a spare
diode. The stage connects neither itself: it stops on an antenna violation,
and a hold miss would show in the change's timing report and in sign-off.
Neither arose.

The fit unit's own test of the pair count stays in the gates, and no input
sequence reaches its rejecting branch. Sign-off's coverage has no point of its
own there, so no exclusion can name it, and the default mutant draw places
no mutant in it.

.. include:: eco_figures.rst

Sign-off of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean clone of 44b88fb into an empty build folder
rebuilt release 1.4, equal byte for byte in its final DEF and netlist to the
SHA-256 that ``eco/base.sha256`` holds (run release-6's). It signed that
layout off in both grades (``signoff/saft.toml``,
``signoff/saft_100mhz.toml``), applied the change and signed the result off in
both grades (``signoff/saft_fit_eco.toml``,
``signoff/saft_fit_eco_100mhz.toml``). All four gave SIGNOFF PASS, with 30,
30, 31 and 31 checks, and all 29 project steps passed (run release-7).

The lock check had no locked copy beside that clone and was not applicable
there. ``signoff lock`` in the same checkout then gave LOCK PASS, and
``signoff run --release`` passed there for both configurations of the change,
with 32 checks each, the lock check among them. The layout, netlists, LEF and
Liberty models are those of the working-checkout run signoff-12, byte for
byte, where the lock check passed in all four configurations.

The change
~~~~~~~~~~

* An equivalence run of release 1.4's netlist against the patched RTL gave
  the registers whose next state differs: ``u_decode.state[1]``,
  ``fit_start`` and ``stat_fit_reject`` (run endpoints-1). ``cmd_ready``,
  ``stat_busy`` and ``stat_cmd_error`` keep their logic.
* The stage (``flow/eco_fit.tcl``) finds every object by query: each
  register's reset gate among the loads of the core reset synchronizer, the
  ``FIT`` header net, the fit unit's own pair-count test by its function over
  all 128 counts, and the full cluster with the shortest late-side wire (f8,
  187 um). Each new term sits ahead of its register's reset gate.
* The nine nets that the change may reroute are listed in
  ``eco/fit_nets.txt`` before it runs. They are routed on met1 to met3 in a
  copy of the layout in which every other net is special wiring, and spliced
  back. The change's database is release 1.4's with that wiring encoded. The
  final DEF equals release 1.4's in every line outside those nine nets, and in
  the GDS only the six masks differ, over the whole die.
* The first trial tapped the inverse of the pair count, a net on met4, and
  its splice stopped on the held masks (run eco-fit-1). A spare ``nor2_2``
  with one input left tied gives a local inverse (run eco-fit-2). The first
  whole sign-off failed on the checker's notch obstructions written into the
  DEF and on the pin order of the LEF (run eco-signoff-1). Both were mended.
* The bench tests the rule at its edges in the fit, commands, reset_min,
  random_1 and random_3 runs of ``eco/cases``, written by the patched
  generator from the patched model. On release 1.4's RTL those runs fail.
  They also pass from three random register states each (``make
  eco-random-start``).
* Each of the change's own checks stops on a bad input (``make
  eco-checks-test``, ``make eco-base-test``, ``make eco-figures-test``), and
  ``make eco-equiv`` proves the change's netlist equal to the synthesis of the
  patched RTL.

The chip takes release 1.5's GDS with six masks changed, its netlist, SPEF
and Liberty models. The LEF, notch pin order and scan chains are release
1.4's, byte for byte (the integration notes, section What release 1.5
changes for the chip).

.. image:: eco_fit.png
   :alt: the change's cells and rerouted nets
   :width: 600

The picture (``make eco-picture``, ``flow/eco_fit_picture.tcl``) shows the
change. The spare cells of cluster f8 are highlighted in cyan at the top, and
the nine rerouted nets run in green down to the decoder's gates, 60 um south.

Release 1.5 figures
~~~~~~~~~~~~~~~~~~~

Timing, power, IR, mutant, coverage and frozen figures are sign-off's, from
run signoff-12 (commit 49db696). The slack of the changed registers before
and after the change on the flow's timer is in the section The change on
release 1.4's layout above. The power goals are release 1.3's, set in
``signoff/saft_fit_eco.toml`` and judged at 80 MHz only.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 80 MHz grade
     - 100 MHz grade
   * - core_clk setup at ss_100C_1v60, 5% OCV, 375 ps
     - slack >= 0
     - +1.771 ns at 12.5 ns, ``stat_fit_reject`` from ``cmd_valid``
     - +0.038 ns at 10 ns, release 1.4's trace select
   * - setup of the changed registers at ss
     - slack >= 0
     - +1.771 ns (``stat_fit_reject``), +2.075 ns (``state[1]``),
       +2.329 ns (``fit_start``)
     - +0.271 ns (``stat_fit_reject``)
   * - hold at ss, tt and ff, 50 ps
     - slack >= 0
     - +0.036 ns (ff)
     - +0.036 ns (ff)
   * - scan shift at 25 MHz
     - slack >= 0
     - setup +7.58 ns
     - setup +5.08 ns
   * - logic power at ss, 80 MHz workload
     - at most 22.76 mW
     - 22.055 mW
     -
   * - clock power at ss, 80 MHz workload
     - at most 7.40 mW
     - 6.718 mW
     -
   * - cells added, removed, resized, moved, fill included
     - 0
     - 0, 0, 0, 0
     - the same
   * - nets rerouted
     - the 9 of ``eco/fit_nets.txt``
     - 9
     - 9
   * - masks changed
     - mcon, met1, via, met2, via2, met3 only
     - those six, with li1, via3 to met5 and the base layers unchanged over
       the whole die
     - the same mask set
   * - static IR drop, VPWR
     - under 3%
     - 1.47%
     - 1.60%
   * - mutants caught, all / control
     - 85% / 70%
     - 96.7% / 100%
     -
   * - coverage, lines / branches
     -
     - 100% / 99.71%
     -
   * - sign-off
     - SIGNOFF PASS
     - PASS, 31 checks (signoff-12)
     - PASS, 31 checks (signoff-12)

Release 1.4
-----------

Release 1.4 is commit 96de606, at SIGNOFF PASS in both grades (run
release-6). It is a new base with release 1.3's function, chip view and both
grades, and with spare cells spread over the logic, so that a later fix can
be made in the metal and via layers alone. Nothing in ``rtl/``, ``tb/`` or
synthesis changed. One layout, built for the 100 MHz grade, signs off at
80 MHz under ``signoff/saft.toml`` and at 100 MHz under
``signoff/saft_100mhz.toml``, with release 1.3's power goals at 80 MHz.

``make signoff`` from a clean clone of 96de606 into an empty build folder gave
SIGNOFF PASS in both configurations with 31 checks each, the lock and record
checks among them, and all 17 of the project's steps passed (run release-6).
The layout is that of run signoff-11, equal byte for byte in its final DEF,
netlists and Liberty model. ``signoff run --release`` then passed for both
configurations in the same checkout.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells are created after global placement (stage ``4_spares``): 21
  full clusters over the bulk of the logic (16 cells, 122.6 um2 each) and 22
  small clusters in the six channels between the macros (6 cells,
  55.1 um2), 468 cells and 3,786 um2 in all, 0.355% of the free L area
  against the budget of 0.5%. ``scripts/spares.py plan`` derives the count
  from the placed design and ``flow/spares.tcl`` creates the clusters by
  query. Every bulk register lies within 183.3 um of a full cluster (limit
  200 um), every channel register within 158.2 um of a small one, and the
  placed utilization is 47.03% with spares and 46.68% without (window 44 to
  48%, aim 47.5%). The specification's section Spare cells gives the plan,
  the figures (``doc/spare_figures.rst``, generated by ``make
  spare-figures``), the way to use a spare bit and the table of room for a
  later fix.
* The 43 spare flops (``sdfxtp_2``) join, before the tree is built, the clock
  net that most registers within 60 um use, and arrive within -0.092 to
  +0.073 ns of their neighbours' mean at ss. They are in the scan chains of
  their clock (38 on ``core_clk``, 5 on ``adc_clk``). No chain ends at a
  spare flop, since the repairs leave the output net of a held flop alone (run
  spares-1). The scan shift simulation passes through all nine chains.
* The trace banks' clock pins come two ``clkbuf_4`` stages after their leaf,
  not one. With the spares and one stage, the tree brought bank 0's pin
  0.34 ns before lane 0's registers and the select missed by 0.151 ns at
  10 ns (run spares-2). With two stages it meets setup (run spares-3).
* The eco stage finds the driver of an output port's row instead of failing
  on it (run spares-1).
* ``make spares`` checks the placed design against the spare budget, the
  floorplan window and both distances. It runs in CI with three bad inputs
  (``make spares-test``) and as a step of ``make signoff``, as do ``make
  spare-figures`` and its bad inputs (``make spare-figures-test``). The clock
  report gives the arrival of each spare flop against its neighbours'.
* ``make figures`` gives the setup and hold slack of each endpoint group in
  both grades, the table of room for a later fix.
* The hand-off equivalence runs within ``make signoff`` as step
  ``equiv-final``, which passed in 16 s in run release-6 and 17 s in
  signoff-11. Its bad input is answered with a difference (step
  ``equiv-final-test``: ``stat_busy`` driven through an inverter in a copy of
  the hand-off netlist, found not equivalent).
* The reset comment of ``constraints/func.sdc`` gives the action and its
  reason, and the derivation stays in the specification's table of timing
  constraints.
* Release 1.3 was rebuilt from a clean clone of b23d26c and still signs off
  as it did, with SIGNOFF PASS in both grades with 31 checks, also at
  ``--release``, and with release-5's figures (run rebuild-3).

The chip takes release 1.4's Liberty models, clock insertion delay, scan
chains and antenna figures. The integration notes, section What release 1.4
changes for the chip, say what changes.

.. image:: spares.png
   :alt: spare clusters

The picture, drawn by the flow's finish stage as ``build/layout/spares.png``,
marks the 43 spare clusters of release 1.4's layout: full clusters ``f0`` to ``f20`` over the bulk and small clusters
``s0`` to ``s21`` in the channels between the macros.

Release 1.4 figures
~~~~~~~~~~~~~~~~~~~

Timing, power, IR and mutant figures are sign-off's. Clock, hold-buffer,
utilization, frequency and endpoint-group figures are those of ``make
figures``, and spare figures those of ``make spares`` and ``make
spare-figures``. All are from run signoff-11 (commit 2e60aa5), which run
release-6 (commit 96de606) repeated exactly. The power goals are set in
``signoff/saft.toml`` and judged at 80 MHz only.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 80 MHz grade
     - 100 MHz grade
   * - core_clk setup at ss_100C_1v60, 5% OCV, 375 ps
     - slack >= 0
     - +2.054 ns at 12.5 ns
     - +0.038 ns at 10 ns
   * - hold at ss, tt and ff, 50 ps
     - slack >= 0
     - +0.036 ns (ff)
     - +0.036 ns (ff)
   * - scan shift at 25 MHz
     - slack >= 0
     - setup +7.58 ns
     - setup +5.08 ns
   * - highest core_clk frequency with setup met at ss (budgets at the
       grades' shares)
     -
     - 100.5 MHz (9.950 ns) by the flow's timer, where sign-off reads 15 ps
       less slack at 10 ns
     - the same
   * - logic power at ss, 80 MHz workload
     - at most 22.76 mW
     - 22.05 mW, of which the spares 0.048 mW
     -
   * - clock power at ss, 80 MHz workload
     - at most 7.40 mW
     - 6.72 mW, of which the spare flops' leaves about 0.026 mW
     -
   * - spare area
     - at most 0.5% of the free L area (5,334 um2)
     - 3,786 um2 (0.355%), 21 full and 22 small clusters
     - the same
   * - farthest bulk register from a full cluster / channel register from a
       small one
     - 200 um / about 300 um apart
     - 183.3 / 158.2 um
     - the same
   * - placed utilization of the free L area
     - 44 to 48% (aim 47.5%)
     - 47.03% with spares, 46.68% without
     - the same
   * - routed utilization
     -
     - 51.29% (547,116 um2)
     - the same
   * - spare flops' clock arrival against their neighbours, ss / ff
     -
     - -0.092 to +0.073 / -0.032 to +0.029 ns
     - the same
   * - core_clk mean insertion / register skew at ss
     -
     - 5.311 / 0.573 ns
     - the same
   * - core_clk mean insertion / register skew at ff
     -
     - 1.890 / 0.182 ns
     - the same
   * - port-register skew, core_clk at ss / ff
     - within 0.5 ns
     - 0.441 / 0.121 ns
     - the same
   * - hold buffers
     - under 8% of the cell area
     - 1.60% (1,661)
     - the same
   * - voxel latency and throughput
     - 24 cycles, 1 sum per cycle
     - 24, 4,096 sums in 4,096 cycles
     - 24, the same
   * - static IR drop, VPWR
     - under 3%
     - 1.47%
     - 1.60%
   * - cells at synthesis
     - about 38,000
     - 37,785
     - the same
   * - mutants caught, all / control
     - 85% / 70%
     - 96.7% / 100%
     -
   * - abstract against release 1.1's, macro placement of release 1.2
     - unchanged
     - ``make abstract-check``: 0 of 1,618 lines differ but the antenna
       figures, and ``rebuilt`` passes
     - the same
   * - sign-off
     - SIGNOFF PASS
     - PASS, 31 checks, also at ``--release`` (release-6)
     - PASS, 31 checks, also at ``--release`` (release-6)

The figures of ``make figures`` for both grades at ss and ff, from the same
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - 80 MHz, 12.5 ns
     - 100 MHz, 10 ns
   * - core_clk mean insertion / register skew / port-register skew
     - ss
     - 5.311 / 0.573 / 0.441 ns
     - the same
   * - core_clk mean insertion / register skew / port-register skew
     - ff
     - 1.890 / 0.182 / 0.121 ns
     - the same
   * - adc_clk mean insertion / register skew / port-register skew
     - ss
     - 2.777 / 0.063 / 0.027 ns
     - the same
   * - adc_clk mean insertion / register skew / port-register skew
     - ff
     - 0.994 / 0.023 / 0.011 ns
     - the same
   * - hold buffers
     -
     - 1,661, 1.60% of the cell area
     - the same
   * - setup WNS / hold WNS
     - ss / ff
     - +2.053 / +0.036 ns
     - +0.053 / +0.036 ns
   * - highest core_clk frequency with setup met
     - ss
     - 100.50 MHz
     - 100.50 MHz

Release 1.3
-----------

Release 1.3 is commit b23d26c, at SIGNOFF PASS in both grades (run
release-5). The layout is built once, for the 100 MHz grade, and both
configurations judge it: ``signoff/saft.toml`` at 80 MHz and
``signoff/saft_100mhz.toml`` at 100 MHz. ``make signoff`` builds it from a
clean checkout and runs both sign-offs and the project's checks.

``make signoff`` from a clean clone of b23d26c into an empty build folder gave
SIGNOFF PASS in both configurations with 31 checks each, the lock and record
checks among them, and all twelve of the project's steps passed. ``signoff
run --release`` then passed for both configurations in the same checkout.
Every locked limit and the release's goals are met, and ``signoff/pending``
is empty. The layout is that of run signoff-10, equal byte for byte in its
final DEF, netlist and Liberty models. ``.ci/run`` passed on 5400ffb, the
declaration of release 1.3, from a clean clone with an empty HOME in 405 s,
17 steps.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* Synthesis maps for the 10 ns period at high effort, which run grade-1
  found best (commit 96b8d73).
* The reset inputs' delays count from the bare clock edge, since the resets
  are asynchronous. Grade-1 failed their bounds by -1.30 ns when they counted
  from the mean clock arrival. The specification gives the bound from each
  reset pin to every synchroniser, 7.5 ns at 80 MHz and 6.0 ns at 100 MHz
  (run impl-1).
* Each lane's trace index sum is a carry-save row into a Brent-Kung carry
  tree, and the time units' tangent and depth products are carry-save rows
  that the existing stage registers hold (commit 78d1f06, run rtl-1). The
  synthesized cell area fell by 6,650 um2 and the placed area from 48.21% to
  46.90% of the free L area. Register names, widths and every cycle count are
  unchanged, and the bench passes unchanged in both grades.
* Two changes were tried and not kept. The lanes' sums held beside their
  trace banks by a query-driven placement script (``LANE_REGIONS=1``, run
  lane-1) added 3,700 um2 and left the selects the worst endpoints. The
  placement repair's own area settings
  (``PNR_PLACE_REPAIR=tools/place_repair.tcl``) took 7,528 um2 off release
  1.2's RTL (run area-1) but missed setup by 0.96 ns after routing with the
  new RTL (run rtl-1).
* ``signoff/saft.toml`` takes release 1.3's power goals at 80 MHz, logic
  power at most 22.76 mW and clock power at most 7.40 mW. Release 1.2's own
  goals stay in its column of the figures of releases 1.0 to 1.2, as missed.
* Sign-off's ``rebuilt`` check compares the abstracts without the antenna
  figures of their pins (``abstract/saft_pins.lef``, written by
  ``scripts/abstract_view.py`` from release 1.1's abstract, against the same
  view of the new one). ``make abstract-check`` still holds the whole
  abstract against release 1.1's but for those figures.
* ``make views`` writes func and shift SDCs for each grade
  (``saft_80mhz_*.sdc``, ``saft_100mhz_*.sdc``), and the integration notes
  say what the chip changes for each grade, with the antenna figures, clock
  insertion and scan chains generated from the layout (``make
  integration-figures``).
* ``make figures`` gives the project's figures of both grades at ss and ff.

Release 1.3 figures
~~~~~~~~~~~~~~~~~~~

Timing, power, IR and mutant figures are sign-off's, and clock, hold-buffer,
utilization and frequency figures those of ``make figures``, all from run
release-5 (commit b23d26c), which repeated the figures of run signoff-10
exactly. The power goals are set in ``signoff/saft.toml`` and judged at
80 MHz only.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 80 MHz grade
     - 100 MHz grade
   * - core_clk setup at ss_100C_1v60, 5% OCV, 375 ps
     - slack >= 0
     - +2.390 ns at 12.5 ns
     - +0.069 ns at 10 ns
   * - hold at ss, tt and ff, 50 ps
     - slack >= 0
     - +0.081 ns (ff)
     - +0.081 ns (ff)
   * - scan shift at 25 MHz
     - slack >= 0
     - setup +7.33 ns
     - setup +4.83 ns
   * - highest core_clk frequency with setup met at ss (budgets at the
       grades' shares)
     -
     - 101.0 MHz (9.900 ns) by the flow's timer, where sign-off reads 31 ps
       less slack at 10 ns, about 100.7 MHz
     - the same
   * - logic power at ss, 80 MHz workload
     - at most 22.76 mW
     - 22.06 mW
     -
   * - clock power at ss, 80 MHz workload
     - at most 7.40 mW
     - 6.96 mW
     -
   * - placed utilization of the free L area
     - 44 to 48% (aim 47.5%)
     - 46.90% (500,336 um2)
     - the same
   * - routed utilization
     -
     - 50.31% (536,729 um2)
     - the same
   * - core_clk mean insertion / register skew at ss
     -
     - 5.130 / 0.660 ns
     - the same
   * - core_clk mean insertion / register skew at ff
     -
     - 1.814 / 0.263 ns
     - the same
   * - port-register skew, core_clk at ss / ff
     - within 0.5 ns
     - 0.222 / 0.081 ns
     - the same
   * - hold buffers
     - under 8% of the cell area
     - 1.58%
     - the same
   * - voxel latency and throughput
     - 24 cycles, 1 sum per cycle
     - 24, 4,096 sums in 4,096 cycles
     - 24, the same
   * - static IR drop, VPWR
     - under 3%
     - 1.47%
     - 1.60%
   * - cells at synthesis
     - about 38,000
     - 37,785
     - the same
   * - mutants caught, all / control
     - 85% / 70%
     - 96.7% / 100%
     -
   * - sign-off
     - SIGNOFF PASS
     - PASS, 31 checks, also at ``--release``
     - PASS, 31 checks, also at ``--release``

Release 1.2
-----------

Release 1.2 is commit 16b1cc3, at SIGNOFF OPEN (runs signoff-8 and
release-4). It is a new implementation of release 1.1's function from the
RTL, with the outline, pins, pin order and supply straps of release 1.1.
Every locked limit is met in both modes at every corner. What stays open is
listed in ``signoff/pending`` of that commit and in its column of the figures
of releases 1.0 to 1.2: two power goals, two clock targets and the abstract's
antenna figures. ``make signoff`` passes on SIGNOFF OPEN when every open item
is listed there.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The channel-offset change of release 1.1 is folded into ``rtl/``, byte for
  byte as the ECO's patched copy, and its cases into ``tests/cases``. The
  ``eco/`` folder, the ECO stage and the channel-offset configuration of
  release 1.1 left main.
* Two clock gates are added, chosen from run power-1.
  ``u_fifo.u_storage_gate`` clocks the sample FIFO's storage only in cycles
  that write a word, and ``u_frame_gate`` clocks the sequencer, reciprocal
  and voxel flag lines from the frame command until ``frame_busy`` falls (the
  specification, section Scan and clock gating). The new run ``gates``
  checks their enables.
* Hold is repaired on the extracted wires after the detailed route, not on
  the global routes. Hold buffers fell from 3.45% to 1.68% of the cell area,
  and the cell area fell from 538,179 to 537,304 um2 (runs signoff-7,
  signoff-8).
* The trace banks' clock pins come one buffer after their read registers,
  and the repairs run at high effort. Setup at ss rose from +0.121 ns to
  +0.340 ns, over the +0.25 ns goal (run setup-1).
* Logic power fell from 24.64 to 21.86 mW and clock power from 8.07 to
  6.80 mW at ss. Both goals are missed after three more attempts each (runs
  power-2, clock-2, clock-3).
* The clock is the tree builder's tree. The trunk to one tap for each sink
  group was built and came out later (run clock-2), and it stays as the flow
  variant ``CLOCK_TRUNK=1``.
* Sign-off's ``rebuilt`` check holds the new abstract against release 1.1's
  (``abstract/saft.lef``). They differ only in the antenna figures, which
  follow the routing of the port nets, as ``make abstract-check`` shows.

The chip takes release 1.2's Liberty models, the new clock insertion delay and
the new scan chains. The integration notes give what moved and what stays.

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit 07352ff (run release-2), and release 1.0 is commit
29c34d6 (run release-1). Each is built and signed off from a clean clone of
its own commit into an empty build folder::

    git clone REPOSITORY saft-1.1 && cd saft-1.1 && git checkout 07352ff
    make signoff      # release 1.0, then the channel-offset ECO of release 1.1
    make views        # the hand-off views of release 1.1

    git clone REPOSITORY saft-1.0 && cd saft-1.0 && git checkout 29c34d6
    make signoff views

At 07352ff, ``make signoff`` rebuilds release 1.0 byte for byte and applies
the ECO to it, and ``signoff run signoff/saft_channel_offset.toml --release``
signs release 1.1 off there. Both commands were run again from clean clones
after release 1.2, with SIGNOFF PASS for each configuration (run rebuild-1).

Figures of releases 1.0 to 1.2
------------------------------

Release 1.0's figures are those of run release-1 (commit 29c34d6), release
1.1's those of run release-2 (commit 07352ff), and release 1.2's those of run
signoff-8, which run release-4 repeated from a clean checkout of 16b1cc3,
unless another run is named. Clock figures are the clock report's on
sign-off's extraction, and hold-buffer and utilization figures those of the
project's own scripts on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - core_clk setup at ss_100C_1v60, 5% OCV, 375 ps
     - 80 MHz, slack >= 0, with the 1.2 goal +0.25 ns
     - +0.311 ns
     - +0.256 ns
     - +0.340 ns
   * - hold at ss, tt and ff, 50 ps
     - slack >= 0
     - +0.099 ns (ff)
     - +0.055 ns (ff)
     - +0.048 ns (ff)
   * - adc_clk 40 MHz, asynchronous
     - met
     - met
     - met
     - met
   * - scan shift at 25 MHz
     - slack >= 0
     - setup +7.71 ns, hold +0.099 ns
     - setup +7.71 ns, hold +0.055 ns
     - setup +7.32 ns, hold +0.048 ns
   * - port budgets (samples 9.0 of 25 ns, commands 5.0 ns, sums 6.0 ns)
     - as stated
     - met
     - met
     - met
   * - port-register skew, core_clk at ss
     - within 0.5 ns, with the 1.2 target 0.20 ns
     - 0.159 ns
     - 0.371 ns
     - 0.111 ns
   * - core_clk mean insertion at ss / ff
     - 1.2 target at most 3.5 ns at ss
     - 4.58 / 1.63 ns
     - 4.60 / 1.64 ns
     - 4.87 / 1.74 ns, target missed
   * - core_clk register skew at ss / ff
     - 1.2 target at most 0.30 ns at ss
     - 0.32 / 0.13 ns
     - 0.45 / 0.17 ns
     - 0.66 / 0.24 ns, target missed
   * - logic power (power less macros) at ss
     - 1.2 goal at most 20.943 mW
     -
     - 24.64 mW (power-1)
     - 21.86 mW, goal missed
   * - clock power at ss
     - 1.2 goal at most 6.051 mW
     -
     - 8.07 mW (power-1)
     - 6.80 mW, goal missed
   * - cell area
     - 1.2 goal at most 539,654 um2
     - 536,857 um2
     - 539,654 um2
     - 537,304 um2
   * - hold buffers
     - under 8% of cell area, with the 1.2 target 2.88%
     - 2.82%
     - 2.88%
     - 1.68%
   * - voxel latency, issue to sum
     - at most 26 cycles
     - 24 from the frame's last word
     - 24
     - 24
   * - throughput
     - 1 sum per cycle
     - 4,096 sums in 4,096 cycles
     - the same
     - the same
   * - outline
     - die area at most 4,096,000 um2
     - 4,095,258 um2 (2114.62 by 1936.64 um)
     - the same
     - the same, with the abstract of 1.1
   * - cells
     - about 38,000
     - 37,238 at synthesis
     - 37,238 plus 251, less 18
     - 37,153 at synthesis
   * - utilization of the free L area
     - 46% at the start
     - 46.05% floorplan, 47.03% placed, 50.33% routed
     - 50.55% placed, 50.59% routed
     - 46.93% placed, 50.37% routed
   * - static IR drop per rail, 10 mW per SRAM
     - under 3%
     - VGND 1.16%, VPWR 1.49%
     - the same
     - VGND 1.16%, VPWR 1.47%
   * - cells outside the approved list
     - none
     - none
     - none
     - none
   * - full scan, clock gating
     - every flop, 9 chains
     - 7,034 flops, 17 gates
     - 7,084 flops, 17 gates
     - 7,084 flops, 19 gates
   * - sign-off
     - SIGNOFF PASS
     - PASS, 29 checks
     - PASS, 30 checks
     - OPEN: 28 checks pass, goals and rebuilt open

RTL freeze
----------

RTL freeze was declared at commit 7e82d1e and held through release 1.1.
Release 1.2 changed the RTL twice, each with its reason in the commit: the
fold of release 1.1's patch (7edd258) and the two clock gates, with the lines
of run power-1 that justify them (4985a83). Release 1.3 changed it once, with
the area and path report lines that call for it in the commit: the
carry-save lanes and time units (78d1f06, run rtl-1). Release 1.4 did not
change the RTL or the bench. Release 1.5 leaves ``rtl/``, ``tb/`` and
``model/`` as released. Its one function change is ``eco/rtl.patch``, with
the bench, model and case generator patches beside it, applied by ``make`` to
copies. Release 1.7 changes the RTL once, in ``eco/rtl.patch`` at commit
614cb92, with the ``core_reset`` bench run that fails before it as its
reason: ``cmd_ready`` falls with the synchronised core reset. ``tb/`` has not
changed since the grade's plusarg (c37da6c); the bench's own changes are
``eco/tb.patch`` and ``rx7/tb.patch``.

Open items
----------

For release 1.8 ``signoff/pending`` holds two rows:

* ``saft_rx7-spares``: the derivative's spare miss, 227.4 um against 200 um
  on one register, with its cause. While it stands the derivative is not
  signed off.
* ``saft-gds-drc``, a ``tool:`` row: sign-off's drc does not check inside
  the kit's SRAMs, and passed on release 1.7's layouts with via3 faults
  there (run drc-1). ``make gds-drc`` stands in for both parts and passes
  (run release-11). The row opens no step.

Nothing else is open in either part (run release-11). Release 1.7 held the
first row alone (runs release-10 and r17-signoff-2).

``signoff/pending`` is empty for releases 1.4 and 1.5, because nothing that
sign-off or the project's checks find is open on either layout (runs
signoff-11 and release-6 for release 1.4, signoff-12 and release-7 for
release 1.5). Release 1.2's open items (its power goals, its clock targets
and the abstract's antenna figures) are in its column of the figures of
releases 1.0 to 1.2 and in runs signoff-8 and rebuild-2.

Weaknesses
----------

These weaknesses are known and stand open.

Weaknesses of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

* The fit unit's own test of the pair count can no longer be reached from
  the ports, since the decoder refuses such a ``FIT``. Sign-off's coverage has
  no point of its own at that line, and an exclusion that matches nothing
  fails the coverage check, so no exclusion names it. The default mutant
  draw places no mutant there. In a draw of seed 3, read only, control mutant
  109 (the microcode's COUNT flag stuck high) survives on both release 1.4
  and 1.5.
* The list of registers to change is the equivalence check's diagnosis. That
  nothing else differs rests on the proof that the change's netlist equals
  the synthesis of the patched RTL.
* The runs from random states are two-state, with the simulator's random
  start of the design's registers (``make eco-random-start``). Sign-off's
  bench starts from zeros, and the bench holds ``core_rst_n`` low for its
  first ten cycles, so its minimum-length resets come later in a run, not at
  power-up. The bench allows any refused command but ``FIT`` two cycles of
  ``cmd_ready`` low, where the interface gives one.
* The stage does not connect a spare diode or a spare ``buf_2`` itself. It
  stops on an antenna violation of the changed layout, and a hold miss would
  show in ``make eco-timing`` and in sign-off's slack check. Neither arose (0
  antenna violations, and the changed registers' hold at ff is +0.319 ns or
  more), so that part of the plan is not implemented and has not run.
* The scratch routing session sees the held nets as special wiring, in which
  a patch of odd size grows by one database unit. The spliced result is
  judged on the real database (0 new checker markers), by sign-off's routing
  and DRC checks, and in the GDS.
* At 100 MHz the touched registers keep +0.249 ns of setup by the flow's
  timer (``stat_fit_reject``, from ``cmd_valid``), and the block's worst path
  is release 1.4's trace select at +0.038 ns. At 80 MHz the change's own path
  is now the worst, +1.771 ns against +2.054 ns.

Timing and clocks
~~~~~~~~~~~~~~~~~

* The worst setup path at 100 MHz is still a lane's read select into trace
  bank 0, +0.038 ns by sign-off and +0.053 ns by the flow's timer (release
  1.3: +0.069 and +0.100 ns). With the spares it closed only after the banks'
  clock pins moved a stage later (runs spares-2, spares-3), so the margin
  rests on the clock tree as well as on synthesis, which rebuilt the carry
  tree of the lane's sum as full adders where its own estimate showed slack
  (run rtl-1). A metal-only fix on these paths at 100 MHz does not fit (the
  specification's table of room for a later fix).
* ``make figures`` takes its frequency from the flow's timer, which read
  setup 0.042 ns above OpenROAD's on release 1.2's layout and 0.015 ns above
  sign-off's on release 1.4's.
* The flow's timer reads the reset bound from ``core_rst_n`` tighter than
  sign-off's, and the stages before the eco read the port budgets before the
  extracted wires (run extract-1).
* Hold is repaired on sign-off's extraction with no margin, and the eco keeps
  0.02 ns (run setup-1).
* The timing models cannot carry the bounds of the reset inputs, and the
  integration notes say how the chip keeps them.
* Of the 19 clock gates, those of the lanes, of ``u_decode`` and of time
  units 4 and 5 span far apart registers, which sets the tree's depth (run
  clock-2).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

* With the spares the tree stage starts from -1.40 ns of setup at ss before
  its repair, against -0.57 ns in release 1.3, and the cell area after it
  moved by 16,400 um2 between runs spares-1 and spares-3, which differ only
  after the scan stitch. Run base-trace-1 later traced the tree-stage start to
  one clock-gate enable stretched 846 um by the tree builder, and part of the
  area to the placement repair and a kept tree-stage pass. The routed cell area is
  10,400 um2 above release 1.3's, of which the spares are 3,786 um2, and hold
  at ff is +0.036 ns (release 1.3: +0.081 ns).
* Global routing of the release layout has 1,385 gcell edges over the
  router's adjusted capacity (none short of real tracks), more than release
  1.3's 1,146 and release 1.2's 479.
* The placement is fragile. Every netlist change tried in release 1.2 placed
  differently, with 900 to 1,455 gcell edges over the router's adjusted
  capacity at global route and setup down to -2.2 ns there (run power-2).
  The release's own global route has 479, and none is short of real tracks.
  The overflow column of the run table counts the edges short of real tracks
  and gives the adjusted figure beside it. A change of RTL or synthesis
  therefore needs its own look at the placement, not only at its timing.
  Between such builds the clock power moved by 0.6 mW and the logic power by
  0.9 mW, so one build does not show what a power lever is worth to within
  that much (run power-2).
* The grade report routes the database afresh for its parasitics, so its
  overflow figures differ from the route stage's, and its area by unit is
  attributed by fan-out from a flat netlist.
* The placement repair's area settings (run area-1) and the lanes' regions
  (run lane-1) are flow options that are not used.
* The fit's multiplier was not restructured. The area came from the lanes and
  time units alone (run rtl-1).
* The power grid uses met3 only in bars along the macro halos, because
  pdngen's met3 straps cut the rails off from the met4 straps.

Spare cells
~~~~~~~~~~~

* No spare cluster's anchor fell inside a read-data fence on the release
  layout, so the spare stage's fence path (membership of the fence's group
  and the room check) runs only in ``make spares-fence-test``, on a copy of
  the global placement with a cluster planned in a fence.
* The spare flops' share of the clock power (0.026 mW) is an estimate, the
  switching power of each driving tree cell apportioned by the number of
  loads on its net. The spares' own power (0.048 mW) is summed from
  sign-off's power table.
* A spare flop's output drives the next flop's scan data, so a fix that uses
  it adds that wire to the new net's load. The repairs of the base leave the
  spare flops' output nets alone.

Verification
~~~~~~~~~~~~

* The time units' new carry-save products are checked against the former
  units in parts by the model checker (``make time-unit-proof``, run
  proof-1), but the steps that join the parts (the radix-4 rows summing to
  the product, the former split products, and the unchanged stages 9 to 12
  by their text) are argued by hand, so the whole is not one machine proof.
  Bad inputs were tried against the row and finish parts and the text
  comparison only.
* The first bad input of the hand-off equivalence (one ``or2_1`` made an
  ``and2_1``, run equiv-1) ended without an answer (exit 2 after 498 s)
  rather than with a found difference. It stays listed. The step's bad input
  in ``make signoff`` is now ``equiv-final-test``, which the check answers
  with a difference.
* Sign-off's RTL check leaves 270 of 21,698 compare points on 20,000 random
  cycles, not proved (run release-5, and 1,102 in release 1.2's run
  signoff-8), and its DRC leaves density unchecked, as its notes say. The
  project's own equivalence check proves release 1.3's hand-off netlist equal
  to the RTL (run equiv-1), but that is not sign-off's check.
* Sign-off's mutants caught 29 of 30 and 20 of 20 control mutants in
  release 1.2, and coverage is 100% of lines and 99.7% of branches (runs
  signoff-8, signoff-9). Mutant 20 survives. It sets bit 2 of the fit
  adder's clamp for a negative exponent difference. A fit can take that arm
  (run mutants-3 gives two), but only in the fix step of a coefficient that
  the range test rejects in the same cycle, so no case file can catch it.
  ``make mutant20-proof`` proves on the fit unit that the mutant's sum equals
  the design's wherever the sum is stored. The step from there to the ports
  is argued, not proved, and a check of two whole fit units was undecided
  (run mutants-3). Mutant 13 of release 1.1 is caught now.
* No case file shows the reset term of the new frame gate's enable. A reset
  in mid-frame finds the gate open, and between frames its registers already
  hold their reset values, so only the start from power-up could. The reset
  term of the FIFO storage gate drives registers without a reset. Neither is
  tested, and only new bench code could test the first.
* The gates run checks the new enables from the outside only. A gate left
  always open would pass every functional test, and the power check is what
  shows that the gates close.
* Sign-off's bench allows twelve runs, which release 1.1's fill, so the gates
  cases run as sign-off's extra bench and as ``make gates``. An extra bench
  does not count at ``--release``.
* The N_RX = 5 case (an ``OFFSET`` to channel 5 refused) cannot run under
  sign-off, which builds N_RX = 6 only. ``make nrx5`` runs it on a copy of the
  bench.

Estimates
~~~~~~~~~

* The SRAM macros have typical views only, so every SRAM path, the SRAM clock
  figures and the power (117.6 mW, of which about 96 mW is the assumed 10 mW
  per SRAM) and the IR drop that rests on it are estimates. The trace banks'
  clock pins are set 0.16 to 0.27 ns after their registers at ss on the
  strength of these views (run setup-1).

Building and checking
---------------------

The project's test command, which CI runs, is ``make ci``. It runs:

* the model's tests and the cell-list and hold-buffer checks on their bad
  inputs
* the six-channel part's patched sources, their cases check (``make
  eco-cases-check``) and the patched model's tests, then sign-off's lock,
  design, bench, mutant and coverage checks
* the N_RX = 5 case (``make nrx5-test``) and the gates cases (``make
  gates``)
* synthesis, the layout flow through placement with its own checks, and the
  cell, floorplan and scan checks of the placed layout
* the spare check of the placed layout with its bad inputs (``make
  spares-test``) and the spare stage's fence path (``make
  spares-fence-test``)
* the equivalence check of the placed netlist against the RTL, sign-off's
  early check on the placed layout, and the four-state (``make eco-xcheck``)
  and scan-shift simulations
* the lock, design and bench checks and the early check of the 100 MHz
  configuration
* the design-rule check on the SRAMs' outlines on its own cases (``make
  gds-drc-test``)
* the proof of mutant 20 with its bad input, and the committed abstract view
  with its refusal of a bad abstract
* for the derivative (``rx7/rx7.mk``): the patched model's tests and the
  cases check, sign-off's lock, design, bench, mutant and coverage checks at
  80 MHz and its lock, design and bench checks at 100 MHz, synthesis, the
  flow through placement, the cell list and floorplan checks, the early
  check in both grades, the equivalence of the placed netlist, the
  four-state and scan-shift simulations, and the lane proof with its control

``CI_JOBS`` defaults to 8. For release 1.8 ``.ci/run`` passed on 7b5c1cb
from a clean clone with an empty HOME in 746 s of make at ``CI_JOBS=4``, 33
steps, beside a whole ``make signoff`` (run ci-r18-1). With the derivative's
spare miss listed, it passed on ccaaee4 from a clean clone with an empty HOME in 997 s
of make at ``CI_JOBS=4``, 32 steps, beside a whole ``make signoff`` (run
ci-r17-2). For release 1.7 it passed on c094ccb in 1,081 s, 32 steps (run
ci-r17-1). With release 1.6's
derivative it passed on b40f96b in 972 s, 34 steps (run ci-rx7-2).
It passed on 44b88fb, the release 1.5 commit, from a clean clone with an empty HOME in 571 s at ``CI_JOBS=4``, 20
steps, and on 6d0fdc8 in 688 s, each while a whole sign-off ran beside it.
Before that it passed on 5e08e36 in 433 s, 18 steps, and on ed73afd in 407 s
at the default 8 jobs.

Sign-off
~~~~~~~~

``make signoff`` builds the six-channel layout from the patched RTL to the
GDS for the 100 MHz grade (synthesis, floorplan, power grid, scan,
placement, clock trees, routing, the eco stage in up to three rounds, fill and
the GDS merge), with the spare cells after global placement, and writes the
views and the clock report. It runs the whole sign-off of
``signoff/saft.toml``, the project's own checks and the whole sign-off of
``signoff/saft_100mhz.toml`` on the same layout, with logs under
``build/signoff/logs``. A step passes when it exits 0, a sign-off step only
with SIGNOFF PASS. A step is open when it exits 0 with an OPEN line: SIGNOFF
OPEN, or a project step whose miss is listed in ``signoff/pending`` under a
key without a colon (the hold-buffer steps' ``saft-hold-buffers`` and
``saft_rx7-hold-buffers``, and the spare steps' ``saft-spares`` and
``saft_rx7-spares``). A row whose reason starts with ``tool:`` names a check
that sign-off can't make and the project step that stands in for it
(``saft-gds-drc``, for the design rules inside the kit's SRAMs); it opens no
step, and the part stays signed off while that step passes. The last line is
``make signoff: PASS``, ``make signoff: OPEN, not signed off`` with the open
steps (exit 0), or ``make signoff: FAIL`` (exit 1). Release 1.5's change
on release 1.4's layout (``eco/eco.mk``, ``signoff/saft_fit_eco*.toml``) is
no longer part of it, and runs at commit 44b88fb.

Sign-off runs on ``SIGNOFF_JOBS`` cores (8 by default), and synthesis and the
layout tools on ``SYNTH_THREADS`` and ``PNR_THREADS`` threads (4 each).
``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``. With the
derivative's spare miss listed the whole command took 5,946 s from a clean
checkout at 12 jobs, 47 steps, and ended OPEN (run r17-signoff-2); for
release 1.7 it took 7,246 s with ``--record`` (run release-10), and for
release 1.8 4,874 s with ``--record``, 50 steps (run release-11). From a clean checkout
(run release-7) release 1.5's took 5,252 s on a 15-core machine at 11
jobs, while CI ran beside it. The four sign-offs took 991, 1,103, 1,055 and
968 s, after a layout build of release 1.4 and the change. Run release-6,
release 1.4 alone, took 2,928 s at 12 jobs.

The project's steps run after the 80 MHz sign-off: the kit's design rules
on the SRAMs' outlines (``make gds-drc``) and that check's own cases,
utilization, hold buffers, figures, spares, spare figures and their bad inputs, the abstract
checks, the final cell list, the hand-off equivalence and its bad input, the
four-state simulation of the patched RTL with its bad inputs, scan shift,
the N_RX = 5 case, the gates cases, the cases check, and the runs from
random states and their register check with its bad inputs (24 steps).

The derivative (``rx7/rx7.mk``) is then built in ``build/rx7`` from the RTL
to the GDS, its views and its picture, and signed off in both grades. Its
steps after the 80 MHz sign-off are: the kit's design rules on the SRAMs'
outlines, utilization placed and routed, hold
buffers, spares, the cell list, the hand-off equivalence, the four-state
and scan-shift simulations, the notch pin order, the cases check, the runs
from random states and their register check with its bad inputs, the lane
proof with its control, the seed-2 survivors' checks (four-state mutant 24,
the FIFO and fit probes, the mutant proofs), the views' part check, the chip
view check and the views digest with its bad inputs (23 steps).

Other targets
~~~~~~~~~~~~~

The flow's stages and the checks can be run alone: ``make synth count``,
``make place``, ``make cts route eco finish gds``, ``make cts CLOCK_TRUNK=1``
(the trunk variant), ``make GRADE=saft_100mhz ...`` (any target in the
100 MHz grade), ``make grade-report`` (the global-routed block by unit and
pipeline stage, in the grade that ``GRADE_REPORT`` names), ``make early
EARLY_CONFIG=saft_100mhz``, ``make clock-report``, ``make clock-targets``,
``make spares``, ``make spare-figures`` (writes ``doc/spare_figures.rst``),
``make integration-figures``, ``make mutant20-proof``, ``make
time-unit-proof``, ``make abstract-check``, ``make eco-test``, ``make
eco-test-clean``, ``make views-test``, ``make xcheck``, ``make scan-shift``,
``make equiv``, ``make nrx5`` and ``make gates``. For release 1.5 they are
``make eco-sources eco-synth eco-endpoints eco-layout eco-views eco-equiv
eco-timing eco-figures eco-picture eco-cases eco-random-start``.
For the derivative they are ``make rx7-sources rx7-synth rx7-count
rx7-layout rx7-signoff rx7-views rx7-abstract rx7-views-hash rx7-cases
rx7-random-start rx7-lane-proof``, and any target of the copy with ``make -C
build/rx7 GRADE=saft_rx7_100mhz PNR_PLACE_REPAIR=tools/place_repair.tcl``.

Checks beside sign-off
~~~~~~~~~~~~~~~~~~~~~~

Sign-off does not measure every target, so these scripts stand beside it.
Each reads the run's own files, fails when it cannot run, and was seen to fail
once on a bad input. The results are those of run signoff-11 (commit
2e60aa5), which run release-6 repeated, unless another run is named.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Last result
     - Fails on
   * - utilization of the free L area
     - ``scripts/utilization.py DEF``
     - 47.03% placed, 51.29% routed
     - a DEF without its outline or macros
   * - hold buffers against the 2.88% target
     - ``scripts/hold_buffers.py --limit 2.88 DEF``
     - 1.60%, met
     - ``make check-hold-test``
   * - figures of both grades at ss and ff, and the highest frequency
     - ``make figures``
     - 100.5 MHz, and the endpoint groups of both grades
     - ``make figures-test``: a missing SPEF, an unparsed DEF, an unbracketed
       range, a stand-in timer whose setup slack grows three times as fast as
       the period (the consistency rule), and the same timer leaving out an
       endpoint group
   * - spare cells of the placed design: budget, window, both distances, held
       gates
     - ``make spares``
     - 3,786 of 5,334 um2, 47.03%, 183.3 and 158.2 um
     - ``make spares-test``: the placed design less its busiest full cluster,
       a budget of 0.2%, a spare gate left free to move
   * - spare stage's fence path
     - ``make spares-fence-test``
     - a small cluster in a fence joins it and stays inside after detailed
       placement
     - three full clusters in one fence stop the stage (86% fill)
   * - spare figures of the specification
     - ``make spare-figures``
     - ``doc/spare_figures.rst``
     - ``make spare-figures-test``: a clock report without its spare flop
       lines, a sign-off folder without its power table
   * - the kit's design rules on each SRAM's outline, grown by 5 um, with the
       SRAMs' layouts merged and pin and fill shapes counted as metal, where
       sign-off's drc does not look; a step of ``make signoff``
     - ``make gds-drc``
     - no marker on the 7 and 8 outlines (drc-1); on release 1.7's layouts
       1,984 and 2,248 markers of via3.1, via3.1_a and via3.2
     - ``make gds-drc-test``: a via array laid 0.08 um over a stand-in
       macro's must fail, and a via on pin shapes alone must pass
   * - abstract against release 1.1's
     - ``make abstract-check``
     - equal but for the antenna figures
     - ``make abstract-check-test``: a pin moved by one site
   * - the committed abstract view
     - ``make abstract-view-check``
     - ``abstract/saft_pins.lef`` is the view of ``abstract/saft.lef``
     - ``make abstract-view-test``: an abstract with a pin without its PORT
   * - approved cell list
     - ``scripts/check_cells.py``
     - no cell outside the list in any netlist or routed DEF
     - ``make check-cells-test``
   * - floorplan and scan targets
     - ``scripts/check_floorplan.py DEF``
     - pass
     - a DEF with a mirrored macro, a cell in a halo, a pin off its edge, met5
       wiring and a mixed chain
   * - flow checks through placement
     - ``make ci-place``
     - pass
     - ``make ci-place-test``
   * - four-state simulation, no control output unknown after reset
     - ``make xcheck``
     - pass
     - a copy of the RTL without one status reset
   * - scan shift through every chain
     - ``make scan-shift``
     - 9 chains, 7,127 flops with the 43 spare flops
     - a copy of the netlist with one chain cut
   * - equivalence of the placed netlist
     - ``make equiv``
     - equivalent
     - a copy with one gate changed
   * - equivalence of the hand-off netlist, a step of ``make signoff``
     - ``make equiv EQUIV_NETLIST=build/views/saft.v``
     - equivalent in 17 s (step ``equiv-final`` of signoff-11, 13 s in
       equiv-1)
     - ``make equiv-final-test``, a step of ``make signoff``: ``stat_busy``
       driven through an inverter, found not equivalent (exit 1). A copy with
       one ``or2_1`` made an ``and2_1`` had no proof, exit 2 after 498 s
       (equiv-1), and stays listed.
   * - ECO stage on a planted miss and on its own result
     - ``make eco-test eco-test-clean``
     - mended, and nothing to change (eco-2)
     - the test fails if the stage changes nothing on the planted copy or
       anything on its own result
   * - mutant against the design
     - ``make mutant-equiv MUTANT=N``
     - 20 undecided after 929 s (mutants-2)
     - mutant 103 of the default draw (differs at ``cmd_ready``)
   * - time unit against the former one (commit 78d1f06)
     - ``make time-unit-proof``
     - every part passed in 7 min 27 s (proof-1)
     - ``make time-unit-proof-test``: a flipped row bit, a stage 8 add without
       its top carry, and a stage 10 register fed from the wrong stage
   * - mutant 20 masked in the fit unit
     - ``make mutant20-proof``
     - proved in 10 s (mutants-3)
     - ``make mutant20-proof-test``: the fix step's store without its guard is
       not proved
   * - clock report
     - ``make clock-report``
     - the integration notes' layout figures, and spare flops -0.092 to
       +0.073 ns from their neighbours at ss
     - ``make clock-report-test``
   * - the bench at N_RX = 5
     - ``make nrx5``
     - an ``OFFSET`` to channel 5 refused
     - ``make nrx5-test``: the same case at N_RX = 6
   * - clock-gate cases
     - ``make gates``
     - pass, 76,938 cycles
     - copies of the RTL whose frame gate closes at the first sum or whose
       storage gate drops writes (the cases of the gates run)
   * - hand-off views
     - ``make views``
     - every view checked
     - ``make views-test``
   * - release 1.5: the base is release 1.4's
     - ``make eco-base`` (every stage of the change needs it)
     - the rebuild equals ``eco/base.sha256``
     - ``make eco-base-test``: one ``fill_1`` moved by a site stops the
       change's first stage
   * - release 1.5: the registers to change
     - ``make eco-endpoints``, ``tools/equiv_points.py``
     - 3 registers, 503 compare points compared (endpoints-1)
     - ``make eco-checks-test``: a list of differing points cut short
   * - release 1.5: nets rerouted, masks, supply wiring, the rest of the DEF
     - ``scripts/eco_def.py masks`` in the change's stages
     - 9 nets, the plan's, six masks, and the rest equal to release 1.4's
     - ``make eco-checks-test``: a met4 wire on a changed net, a net rerouted
       outside the plan, an added blockage
   * - release 1.5: checker and antennas against the base
     - ``flow/eco_fit_finish.tcl``
     - 0 new markers, 0 antenna violations
     - ``make eco-checks-test``: a met1 wire across the cluster's neighbours
   * - release 1.5: drawn layers in the GDS
     - ``scripts/gds_masks.py``
     - mcon, met1, via, met2, via2 and met3 differ, over the whole die too,
       by hand on the layout of signoff-12
     - ``make eco-checks-test``: a li1 box
   * - release 1.5: the change's netlist against the patched RTL
     - ``make eco-equiv``
     - equivalent in 11 s
     - the endpoint run: release 1.4's netlist against the patched RTL, not
       equivalent at the three registers
   * - release 1.5: tables of the specification
     - ``make eco-figures``
     - ``doc/eco_figures.rst``
     - ``make eco-figures-test``: release 1.4's DEF, a timing report without
       the 100 MHz grade
   * - release 1.5: committed cases
     - ``make eco-cases-check``
     - 5 runs up to date and read by both grades
     - one changed word in ``eco/cases/fit.ops.hex``, run by hand once
