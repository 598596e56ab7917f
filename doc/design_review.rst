Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
fixed in the plan, and the specification and interface follow the fixed plan.
The cover column names the testbench run (``+test=NAME``), model test or flow
run that exercises the case. A second review of the plan added the entries
R2-1 to R2-4.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - A fit accepted on positive definiteness alone can give D up to 71 samples
       per LU, which needs 36 bits at z = 4095 and wraps to an in-range sample
       index.
     - high
     - D^2 is tested against [1/256, 256] at tau = -2, 2 and the vertex before
       any curve write, so D lies in [1/16, 16].
     - the range analysis; model tests of the review's pair sets and of fits
       just inside and outside each bound; bench run ``fit``.
   * - DR-2
     - A weight write, an element move or a capture arm just after the last
       voxel's issue changes sums still in flight.
     - high
     - A frame ends in the cycle after its ``vox_last`` sum, and ``cmd_ready``
       stays low until then.
     - Bench run ``frames``: WEIGHT, ELEMENT and CAPTURE in the first cycle in
       which ``cmd_ready`` rises after a frame, every sum checked.
   * - DR-3
     - A core reset in mid-frame leaves the compounding block short of sums,
       and an asynchronous clear of ``vox_valid`` changes an output inside its
       budget.
     - high
     - ``vox_first`` marks each frame's first sum. The core domain has a
       synchronous reset, so outputs change only on clock edges.
     - Bench run ``core_reset``: reset at voxel 1,000 of 4,096 and in each
       cycle of the last voxel's flight.
   * - DR-4
     - A fixed pivot threshold cannot tell small fits from singular ones.
     - medium
     - Each pivot is compared with 2^-12 of its own diagonal entry.
     - Model tests and bench run ``fit`` with the good set, the near-singular
       set at dz = 4000 and 64 pairs on three angles.
   * - DR-5
     - Checking ``z_min`` at configuration does not bound the grid's far end,
       which can wrap to a zero divisor.
     - medium
     - FRAME checks both ends of x and z when it is taken and is refused
       otherwise.
     - Bench run ``frames``: grids ending at depth 4095 and 4096, x at 2047
       and 2048; model tests of the same grids.
   * - DR-6
     - A frame after an aborted capture or a core reset images stale data, and
       a capture with no ``smp_first`` stalls the command stream.
     - medium
     - A frame finding curve-valid or trace-valid low is refused. A capture
       times out.
     - Bench runs ``adc_reset`` and ``capture``.
   * - DR-7
     - Capture placed away from port 0's pins sends about 141 write nets round
       each bank.
     - medium
     - Capture sits beside port 0's pins, and every macro keeps a channel on
       every side.
     - ``scripts/check_floorplan.py`` and the first placement's congestion
       map.
   * - DR-8
     - A gated FIFO read side lets the FIFO fill and lap while no capture is
       armed.
     - low
     - The FIFO read side runs on ungated ``core_clk`` and pops every word.
     - Bench run ``capture``: arm after a long idle.
   * - DR-9
     - The first arrangement did not fit the box.
     - high
     - Trace banks in R90 in a row along the south edge, curve copies two by
       two in the northwest arm.
     - Floorplan generator and the placed and routed runs, with no
       global-route overflow (runs place-2 and route-2).
   * - DR-10
     - The outline formula counted bare macro area.
     - high
     - The formula uses macro footprints with halos.
     - ``scripts/utilization.py`` on the placed design.
   * - DR-11
     - The outline was sized before scan insertion.
     - medium
     - Every flop is counted at its scan-flop area.
     - ``scripts/utilization.py`` after the scan swap.
   * - DR-12
     - The cell ceiling of 76,000 allows far more than the planned size.
     - medium
     - No change. The ceiling is twice the plan, and the planned 38,000 is held
       by the project's own count at the first synthesis.
     - Cell count at the first synthesis in ``runs/``.
   * - DR-13
     - IR drop judged at the typical corner reads the SRAM share low.
     - medium
     - Drop is judged at ss_100C_1v60 with feed points at the met5 crossings.
     - Sign-off IR check of run signoff-2: VGND 1.16%, VPWR 1.49% from the
       met5 crossings at 180 um.
   * - DR-14
     - A maximum delay with ``-datapath_only`` does not exist in the timer.
     - low
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - ``signoff run --early`` on both modes in CI, and the sdc and
       exceptions checks of run signoff-2.
   * - R2-1
     - A capture whose samples never start, or stop part way, never ends.
     - high
     - The whole capture is limited to 16,384 ``core_clk`` cycles from arming.
     - Bench run ``capture``: no ``smp_first``, and a stream stopping after
       300 words.
   * - R2-2
     - An asynchronous reset assertion can clear tree registers inside the
       ``vox_`` registers' setup window.
     - high
     - The core domain's reset is synchronized for assertion and release.
     - Bench run ``core_reset`` (resets in each cycle of the last voxel's
       flight, outputs checked to change only on clock edges) and the
       four-state check ``make xcheck``.
   * - R2-3
     - A frame with ``nx`` or ``nz`` of 0 passes the grid check and never ends.
     - medium
     - FRAME refuses ``nx`` or ``nz`` of 0.
     - Bench run ``frames``: grids of 0, 4097 and 8191 in either axis.
   * - R2-4
     - It was unclear whether the ``smp_first`` word is sample 0.
     - medium
     - The ``smp_first`` word is stored at address 0.
     - Bench run ``frames``: a frame that reads samples 0 and 1 of a
       capture whose ``smp_first`` word differs from the next.

Release 1.1 plan
----------------

Release 1.1 adds a trace offset for each receive channel to the signed-off
layout of release 1.0, as a functional ECO. Each finding below on the plan of
that change was fixed in the plan. The cover column names the run or check
that exercises the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - ECO-1
     - The database of release 1.0 is filled, so new cells legalized into
       filled rows would move cells of the start database.
     - high
     - The ECO starts from the database after the closure stage and before
       fill, and refills. Every start instance is fixed before legalization.
     - Sign-off of the channel-offset configuration, frozen check with
       cells_moved 0 and every removed cell listed (run eco-offset-1).
       Result: 251 cells added, 18 removed and listed, none moved.
   * - ECO-2
     - Release 1.0's offset register, now channel 0's, would still load on
       every ``OFFSET``. From reset, ``OFFSET`` with bit 27 high, c = 3 and
       value 100 would give channel 0 the value 100 (case A), and bit 27 high
       with c = 6 would write channel 0 and set no ``stat_cmd_error`` (case B).
     - medium
     - Channel 0's enable is qualified with bit 27 low or c = 0, and bit 27
       high with c above ``N_RX`` - 1 joins the refusal condition.
     - Bench run ``offset``: case A, "OFFSET to channel 3 in the first ready
       cycle after reset, channel 0 stays 0", and case B, "OFFSET to channels
       6 and 7 refused, nothing written". The equivalence check of the ECO
       netlist against the patched RTL in the channel-offset sign-off.
   * - ECO-3
     - 50 new flops on the existing leaf clock buffer would slow every sink on
       it by an estimated 0.2 to 0.4 ns at ss.
     - medium
     - The new registers stand beside the existing offset register, on a leaf
       clock buffer of their own balanced to that subtree, and both modes are
       timed at ss and ff before routing.
     - Clock report at ss and ff before and after the ECO (``make
       clock-report``, ``make eco-clock-report``), the placed timing of both
       modes at ss and ff before routing (``eco_placed_func.rpt``,
       ``eco_placed_shift.rpt``), and sign-off timing and port skew of the
       channel-offset configuration. Result: six leaves of their own, port
       skew 0.371 ns against 0.5 ns (run eco-offset-1).
   * - ECO-4
     - The nearest chain can be chain 0, the ``adc_clk`` chain, and no lockup
       latch is on the cell list.
     - medium
     - New flops go only into chains 1 to 8, the nearest by distance, then the
       shortest.
     - Scan-shift simulation of every chain on the ECO netlist (``make
       eco-scan-shift``, part of ``make signoff``) and the views' chain check
       against the ECO's chain list. Result: chain 0 unchanged, the new flops
       in chains 5, 6 and 7 (run release-2).
   * - ECO-5
     - "The latency stays 24 cycles" lacked its reference point.
     - low
     - The latency is 24 cycles from the frame's last word, the bench's
       FIGURE ``voxel_latency_max``, and the ECO leaves it unchanged.
     - The bench latency figure of the channel-offset configuration, equal to
       release 1.0's.

Release 1.2 plan
----------------

Release 1.2 is a new implementation of release 1.1's function, with the
clock and power recovered on the same abstract. Each finding below on its
plan was fixed in the plan. The cover column names the run or check that
exercises the fix, and its result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - PWR-1
     - A pipeline gate held open only until 24 cycles after the frame's last
       word closes when the first sum leaves. A frame of nx = 2, nz = 3 would
       freeze after one sum, ``vox_last`` would never leave and ``cmd_ready``
       would stay low.
     - high
     - A new or changed pipeline gate is open from the cycle in which the
       frame command is taken until ``frame_busy`` falls after the
       ``vox_last`` cycle, in reset and in scan shift. The ``vox_`` output
       registers stay ungated.
     - Run ``gates`` (``make gates``, and sign-off's extra bench): frames of
       1, 6 and 4,096 voxels each followed by a second frame, a frame in the
       first ready cycle after a frame, a capture, a fit, a CALPAIR and a
       refused frame, core and sample resets in mid-frame and mid-capture, all
       sums checked against the model. Result: passes on release 1.2, and
       fails on copies whose gate closes at the first sum or whose storage
       gate drops writes. The reset term of the frame gate's enable is not
       shown by any case file (listed in the README).
   * - PWR-2
     - Had the plan locked release 1.0's bench, the ``offset`` run would be
       lost and new decoder mutants would survive.
     - medium
     - ``tb/`` is release 1.1's bench, locked as it stands. The case files
       moved to ``tests/cases`` with release 1.1's expectations, and every run
       stays; new tests are case files and runs.
     - Sign-off's bench with the ``offset`` run, ``make nrx5-test`` for the
       N_RX = 5 case and the lock check of ``tb/``. Result: 12 runs pass,
       the lock check passes, mutants and coverage pass (runs signoff-6 and
       signoff-8).
   * - PWR-3
     - One east branch over the strip north of the trace banks misses the
       port-0 side of each bank, 760 um lower.
     - medium
     - Taps are set from the placed sink groups, the south channel and the
       north strip each on its own tap.
     - The trunk variant (``CLOCK_TRUNK=1``) builds the four taps; run clock-2
       gives each tap's parts. Result: the trunk was not kept, because it came
       out later than the tree builder's tree, so the release has no taps.
   * - PWR-4
     - With the southwest tap feeding the others, the southwest registers lead
       the rest by 0.5 to 0.75 ns.
     - medium
     - A hub with one segment to each tap, the southwest tap included, and
       balance delay in front of the early taps.
     - Run clock-2: the hub with one head buffer for each segment balanced the
       taps within 0.11 ns at ss on the placed block. Result: not kept, as
       under PWR-3. The tree builder's tree balances the southwest registers
       with the rest (port registers within 0.111 ns of the mean at ss), and
       with hold repaired on the routed wires the hold buffers are 1.68% of
       the cell area, under the target of 2.88% (runs signoff-7, signoff-8).

Release 1.3 plan
----------------

Release 1.3 adds a 100 MHz grade to the same layout: ``core_clk`` at 10 ns
and ``adc_clk`` at 20 ns, with the port budgets keeping their share of each
period. Two reads of the plan against the requirements found the entries
below, and each was fixed in the plan. The groundwork (the grade's
configuration, bench clock and SDC variables, and run grade-1) and the
implementation (runs impl-1, area-1, lane-1, rtl-1, the sign-off of run
signoff-10 and its repetition from a clean checkout, run release-5) cover
them. Run release-5 rebuilt the final DEF of signoff-10 byte for byte, so each
result below that names signoff-10 holds for release-5 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - GRADE-1
     - Sign-off's bench check needs a run at each clock's period within 1%,
       and passes only the first clock's period to the bench. A bench with a
       fixed 12.5 ns sample half period fails the check at ``adc_clk`` 20 ns,
       and a design file that states 25 ns would simulate a ratio that the
       grade never has.
     - high
     - The bench takes the sample clock's half period from ``+adc_half_ns``
       (12.5 ns by default), and the grade's design file,
       ``design_100mhz.json``, gives 10 and 20 ns and passes 10 ns to every
       run. Nothing else in ``tb/`` changes.
     - Sign-off's design and bench checks of both configurations in CI.
       Result: 12 runs and the gates run pass in both, and the runs apply
       10.0 and 20.0 ns. A copy of the grade's design file without the
       plusarg fails the bench check on ``adc_clk`` (25.0 ns applied for
       20.0 ns).
   * - GRADE-2
     - 110% of release 1.2's cell area does not fit the fixed outline. The
       utilization window of 44 to 48% of the free L area caps the placed
       cells at about 512,000 um2.
     - high
     - The area goal is the placed utilization window. Levers that add area
       are taken only where grade-1 shows them needed.
     - The floorplan check in CI on the placed layout, and run grade-1.
       Result: synthesis for 10 ns places at 48.95% (522,155 um2), and at
       high effort at 48.07 to 48.21% (512,729 to 514,283 um2), 695 to
       2,249 um2 over. Runs area-1 and rtl-1 recovered it: the carry-save
       lanes and time units place at 46.90% (500,336 um2), and the floorplan
       check and sign-off of run signoff-10 pass on that layout.
   * - GRADE-3
     - Moving a curve bank moves the ends of the met4 straps that form the
       chip's supply pins, and the abstract check against release 1.1
       fails.
     - medium
     - Macro placement stays release 1.2's. The lane-to-trace paths are
       closed by their structure and by the placement of the lane logic.
     - ``make abstract-check`` against the committed release 1.1 abstract,
       in every whole sign-off. Grade-1 keeps the floorplan script and its
       macro places. Run signoff-10: ``make abstract-check`` passes on the
       release 1.3 abstract, and sign-off's ``rebuilt`` check passes on the
       view without antenna figures.
   * - GRADE-4
     - Pipelining the decoder's frame check sends the first sum at cycle 25
       and fails the bench, and the check needed 2.24 ns more at 10 ns.
     - medium
     - Every cycle count at the ports is fixed. If restructuring alone
       fails, the product ``nx * x_step`` moves into the cycle that takes the
       last word.
     - The bench's first-sum check (``voxel_latency_max`` is 24 in both
       configurations) and the decoder group in run grade-1. Result: the
       frame check keeps +0.331 ns at 10 ns (+0.625 ns at high effort)
       without any change, so the fallback is not needed. In the routed
       layout of run signoff-10 the decoder's ``state`` registers are not
       among the ten worst ``core_clk`` endpoints, which end at +0.49 ns, and
       the bench holds the first sum at 24 cycles in both grades.
   * - GRADE-5
     - The 80 MHz power goals of release 1.2 would let a release 1.3 layout
       be 12.5% and 18% worse than release 1.2 in the 80 MHz product.
     - medium
     - The goals become release 1.2's figures plus the spread between builds
       of run power-2: at most 22.76 mW of logic power and 7.40 mW of clock
       power at 80 MHz.
     - Sign-off's goals in ``signoff/saft.toml`` (commit 50ff91f), judged
       in run signoff-10. Release 1.2's own goals stay missed in its column
       of the release notes' figures.
   * - GRADE-6
     - A budget of 8.7 ns for the data paths derated them twice and credited
       the whole skew of the curve path to the late read registers.
     - low
     - Each group is budgeted as its slack at 12.5 ns less 2.5 ns, and the
       curve path is credited at most 0.54 ns.
     - Run grade-1, with each group's slack at both periods on the same
       layout. Result: the register groups lose 2.52 to 2.59 ns, the SRAM
       reads in half a cycle 1.26 ns, the command inputs 1.53 ns and the
       outputs 1.25 to 1.32 ns, as their budgets scale. The
       curve read registers were not late in grade-1 at global route
       (+0.027 ns on average). Run impl-1 timed one routed layout in both
       grades: setup +1.694 ns at 12.5 ns, where another group is the worst,
       and +0.087 ns at 10 ns.

Release 1.4 plan
----------------

Release 1.4 is a new base of release 1.3's function with spare cells spread
over the logic, so that a later fix can be made in the metal and via layers
alone. Two reads of the plan against the requirements, the budgets, the
sign-off checks, scan and reset, and a later metal-only fix found the entries
below, and each was fixed in the plan. The implementation (runs spares-1 to
spares-3, the sign-off of run signoff-11 and its repetition from a clean
checkout, run release-6) covers them. Run release-6 rebuilt the final DEF of
signoff-11 byte for byte, so each result below that names signoff-11 holds
for release-6 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SPARE-1
     - One cluster in every 150 um square that holds registers needs far
       more than the plan's count: the free L area needs at least 48 squares
       and the thin rows between the macros touch 80 to 110, and 100 clusters
       of 125 um2 place at 48.07%, over the window's edge. Held at 35
       clusters, the read registers above the top curve row are about 440 um
       from the nearest one.
     - high
     - A spare budget of at most 0.5% of the free L area. Full clusters in the
       bulk, every register within 200 um of one; small clusters at most
       about 300 um apart along each channel. The count is derived from the
       placed design.
     - ``make spares`` on the placed design, in CI with its bad inputs
       (``make spares-test``: the busiest full cluster removed, a budget of
       0.2%, a loose spare gate, and a listed distance miss beside a stale
       listing, a loose gate and a farther distance) and as a step of ``make signoff``. Result
       (run signoff-11): 21 full and 22 small clusters, 3,786 um2 of the
       5,334 um2 budget, placed utilization 47.03% with spares and 46.68%
       without, farthest bulk register 183.3 um from a full cluster,
       farthest channel register 158.2 um from a small one. The check
       failed on each bad input. Release 1.7's derivative misses the target
       on one register, 227.4 um from a full cluster; the miss stands in
       ``signoff/pending`` and the derivative is not signed off (run
       r17-signoff-2).
   * - SPARE-2
     - A spare flop on the ungated ``core_clk`` among gated neighbours needs
       a branch and padding of its own, 0.2 to 0.8 mW of clock power against
       a margin of 0.44 mW, or, unpadded, arrives about 1 ns early at ss and
       leaves a later fix about -0.15 ns of hold.
     - medium
     - Each spare flop joins, before the tree is built, the clock net (gated
       or not) that most registers within its reach use. A fix that needs
       another clock moves the pin in metal. Power is given with the
       spares' share.
     - Sign-off's clock-power goal at 80 MHz and the clock report's spare
       flop lines (``make clock-report``, ``make spare-figures``). Result
       (run signoff-11): the 38 ``core_clk`` spare flops arrive within
       -0.092 to +0.073 ns of their neighbours' mean at ss and -0.032 to
       +0.029 ns at ff, the 5 ``adc_clk`` ones within -0.020 to +0.011 ns
       and -0.008 to +0.002 ns;
       clock power 6.72 mW against the goal of 7.40 mW, of which the
       spare flops' leaves are an estimated 0.026 mW.
   * - SPARE-3
     - At 100 MHz the lanes' trace selects and addresses had +0.069 ns, so a
       fix on them with a spare gate and up to 150 um of wire each way lands
       at about -0.18 ns, and one layout is signed off in both grades.
     - medium
     - No new timing goal for the base. The figures give each endpoint
       group's setup and hold slack in both grades, and the specification
       states that a metal-only fix needs about 0.3 ns at ss, so a fix on the
       lane selects and addresses needs the 80 MHz grade alone or new base
       layers. A ``buf_2`` joins each full cluster.
     - The endpoint-group table of ``make figures`` on the final layout, in
       the specification's section Room for a later fix. Result (run
       signoff-11): ``u_trace*`` SRAM address and select +0.053 ns at
       100 MHz (+2.553 ns at 80 MHz) is the only group under 0.3 ns; the
       next is ``u_fit`` at +0.306 ns.
   * - SPARE-4
     - A spare ``sdfrtp_2`` whose reset is later wired to the synchronized
       core reset is cleared during shift, since the synchronizer's flops
       carry chain data, so its chain reads back wrong; the raw
       ``core_rst_n`` fails the crossings check.
     - medium
     - The spare flop is ``sdfxtp_2``, the design's own kind, and a spare bit
       resets through its data logic with a spare gate, as the
       specification says.
     - The scan shift simulation through every chain with the spare flops in
       them (``make scan-shift``) and the cell report's spare kinds. Result
       (run signoff-11): 9 chains, chain 0 of 683 flops with 5 spare flops
       and chains 1 to 8 of 805 or 806 with 38, every bit shifted out and
       matched; the only spare flop kind is ``sdfxtp_2``.
   * - SPARE-5
     - A square over the gap between trace banks 1 and 0 holds only fenced
       read registers, so a cluster there falls inside a read-data fence and
       the detailed placer moves it out, or placement fails. A cluster with
       one tie cell has about 22 tied pins.
     - low
     - A small cluster inside a read-data fence is placed as a member of that
       fence's group, and each fence is checked for the room. A tie cell
       holds at most 16 inputs, so a full cluster has two. Two ``diode_2``
       join each full cluster and one each small cluster.
     - Detailed placement with no spare moved out of a fence, the distance
       figures, and sign-off's slew and capacitance checks. Result (run
       signoff-11): no cluster anchor fell inside a fence on this layout.
       ``make spares-fence-test`` (in CI) plans a small cluster in a fence
       of a copy of the global placement: its 6 cells joined the fence and
       stayed inside it after detailed placement, and three full clusters in
       the same fence stopped the stage at 86% fill. Every cluster has its
       ties (two a full cluster, one a small one), and sign-off's
       electrical checks passed in both grades.

Release 1.5 plan
----------------

Release 1.5 refuses a ``FIT`` taken with fewer than three pairs, by a
metal-only change on release 1.4's layout. One read of the plan against the
requirements, hunting faults of the change in ordinary operation, at limits,
on errors and on mode changes, and against the budgets, found the entries
below, and each was fixed in the plan. Runs endpoints-1, eco-fit-1 and
eco-fit-2, the sign-off of run signoff-12 and its repetition from a clean
checkout, run release-7, cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - MECO-1
     - The change and its frozen check compare against a rebuild of release
       1.4, not against the layout that was handed off. One cell or filler
       on another site in the rebuild would pass every check, and the new
       ``mcon`` and ``met1`` would land on the handed-off base at the wrong
       places.
     - high
     - The SHA-256 of release 1.4's final DEF and netlist from run release-6
       is committed (``eco/base.sha256``, written by ``make eco-base-hash``),
       and every stage of the change needs a rebuild equal to it.
     - ``make eco-base-test`` (a step of ``make signoff``): with one
       ``fill_1`` moved by a site the change's first stage stops with "the
       rebuilt layout is not release 1.4's". In run signoff-12 the base
       check passed on the build of run release-6, and in run release-7 on
       release 1.4 rebuilt from a clean checkout, before the change ran.
   * - MECO-2
     - One gate fed by the count test cannot turn the ``FIT`` branch into
       ``REFUSED`` without differing from the patched RTL somewhere, and
       with no non-inverting AND or OR among the spares a changed bit costs
       0.3 to 0.5 ns against +0.553 ns for the decoder at 100 MHz.
     - high
     - Each changed bit takes the header net and the count test ahead of its
       reset gate, in a form that equals the patched RTL's next state in
       every state. The cluster is chosen by the late-side wire, and a trial
       was timed in both grades before the rest of the work.
     - Run eco-fit-2: the change's netlist is proved equal to the patched
       RTL's synthesis (``make eco-equiv`` and sign-off's equiv check), and
       the three registers keep +0.249 ns of setup or more at 100 MHz by the
       flow's timer. Sign-off's setup slack in both grades is the block's
       own worst path elsewhere (run signoff-12).
   * - MECO-3
     - A clear term added after the synchronous reset term keeps
       ``stat_fit_reject`` high through a core reset when the flag is high and
       the count below three.
     - medium
     - Every added term goes ahead of its register's reset gate, which the
       stage finds from the loads of the core reset synchronizer and checks
       by evaluating the gate.
     - The ``reset_min`` run's cases 15 to 17: the flag high with two pairs
       held, a core reset of minimum length alone, a sample-side reset alone
       and both, then a ``FIT``. They pass on the patched design in
       sign-off's bench and from three random starts (``make
       eco-random-start``), and fail on release 1.4's RTL.
   * - MECO-4
     - ``stat_cmd_error``, ``cmd_ready`` or ``stat_busy`` may have logic of
       their own in the netlist, and a change that edits only the state, the
       start pulse and ``stat_fit_reject`` would leave them wrong.
     - medium
     - The registers to change come from an equivalence run of release 1.4's
       netlist against the patched RTL.
     - Run endpoints-1: the three registers ``u_decode.state[1]``,
       ``fit_start`` and ``stat_fit_reject``, with all 503 compare points
       compared. ``cmd_ready`` and ``stat_busy`` take the same next state for
       ``FIT`` (6) and ``REFUSED`` (4). The ``commands`` run's case 9 (two
       pairs, then ``FIT``) checks ``stat_cmd_error`` high after the refusal.
   * - MECO-5
     - A goal of "the nets rerouted that the record gives" matches whatever
       the run did, and a moved ``core_clk`` trunk segment on ``met3`` or a
       disturbed neighbour would pass.
     - medium
     - The nets that the change may reroute are listed before it runs
       (``eco/fit_nets.txt``, nine nets, none a clock or supply net), and the
       goal on nets rerouted is exactly that count.
     - Sign-off's frozen check and goals in both configurations of the
       change (run signoff-12): 0 cells added, removed, resized or moved, 9
       nets rerouted, ``via3`` to ``met5`` unchanged. ``make
       eco-checks-test`` shows the splice stopping on a net rerouted outside
       the list and on a ``met4`` wire.

Release 1.6 plan
----------------

Release 1.6 is a derivative of the block for a seven-element receive array,
built beside the released six-channel part from the same checkout. One read
of the plan against the requirements, hunting faults of the derivative in
ordinary operation, at limits, on errors and on mode changes, and against the
budgets, found the entries below. Each was fixed in the plan except RX7-5, for
the reason given there. The derivative's verification after its RTL freeze
added RX7-6 to RX7-8.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - RX7-1
     - Release 1.5 is a metal-only change on release 1.4, so the scripts that
       build both must not change. A floorplan generator edited in place to
       derive the derivative's outline would also derive the six-channel
       one, 0.506 mm² / 0.46 = 1.100 mm² of free area against the fixed
       1.0667 mm², and release 1.4's DEF would differ. CI stops at global
       placement and would pass, and only the next ``make signoff`` would
       fail. ``eco/base.sha256`` guards release 1.4's DEF and netlist but not
       release 1.5's views, so an edited view writer would change release
       1.5's hand-off unseen.
     - high
     - No script or setting that builds releases 1.4 and 1.5 changes. The
       derivative is a copy of the project in its own build folder with its
       own patches (``rx7/``). ``eco/views.sha256`` holds release 1.5's
       hand-off views, with the GDS and SPEF read without their write
       dates, and ``make signoff`` checks it after the change has run.
     - ``make eco-views-test``: a changed Liberty value and a changed GDS
       text stop the check, a SPEF that differs only in its date passes.
       ``make eco-base-test`` for release 1.4's digest. Both digests
       matched in the ``make signoff`` of run signoff-13, at the
       derivative's RTL freeze.
   * - RX7-2
     - Pin settings written from a plan that put "clocks" on the west edge
       would put ``adc_clk`` at x = 0, 1.1 mm from the capture input stage at
       the notch's inner corner. The 86 sample inputs launched at the notch
       would then be captured on a clock that has crossed the corner square,
       and the handed-off notch pin order would lack ``adc_clk`` and
       ``adc_rst_n``.
     - medium
     - ``core_clk``, ``core_rst_n``, commands, status and scan on the west
       edge. ``adc_clk`` and ``adc_rst_n`` at the notch's inner corner, in the
       derivative's own notch pin order (``rx7/notch_pins.txt``).
     - The floorplan and pin check in CI on the derivative's placed design
       (step ``rx7-floorplan``), and ``make rx7-notch-pins-check`` against
       the floorplan's and the hand-off views' pin order.
   * - RX7-3
     - The eight footprints with halos cover 2.230 mm², and about 0.55 mm²
       of cells gives an L of 3.43 mm². The south row with a fourth bank ends
       near x = 2,519 µm, so the box is about 2.56 mm by 1.9 mm (4.86 mm²). A
       quarter notch leaves 39% utilization, outside the window of 44 to 48%,
       and the formula's own quarter-notch box (2.41 mm wide at 1.9 mm) is
       shorter than the row.
     - medium
     - The notch is derived: the width from the south row, the height from
       the curve group, and the notch what 46% leaves, about 1.41 mm by
       1.01 mm (29%), with the corner square kept at its 1.15 mm width.
     - The derivative's first placement with its outline figures (run
       rx7-place-1), and the utilization in the project's own check.
   * - RX7-4
     - CI takes about 20 minutes for the six-channel part alone. The
       derivative's bench runs with mutants and a synthesis and placement
       about 9% larger would take it to about 40 minutes, and leaving them
       out lets the derivative's patches, the only design that still
       changes, land unchecked.
     - medium
     - CI runs its whole set on the derivative. For the frozen six-channel
       part it keeps the lock check and the bench, and what leaves CI stays
       in ``make signoff`` and is listed in the README.
     - The time of ``.ci/run`` on a clean clone with an empty HOME: 33 steps
       in 1,303 s (run ci-rx7-1).
   * - RX7-5
     - The requirements ask for about 38,000 cells, seven SRAM macros and
       one design in the repository. The derivative has eight macros and
       about 41,300 cells, with its own outline, LEF, GDS and notch order.
     - high
     - No change of scope. The requirements accept 5 to 7 receive channels,
       and at 7 the design needs a fourth trace SRAM. The derivative is the
       same RTL at the other end of that range, a part of its own that adds
       no stand-in, lab or comparison. The six-channel part keeps the
       seven-macro and 38,000-cell targets, which it met, and stays as
       released. The derivative is held to every other target, its own
       limits lock its cell ceiling (82,600, twice its planned size), and its
       outline joins them at its RTL freeze.
     - The derivative's own limits and sign-off configurations
       (``signoff/saft_rx7.toml``, ``signoff/saft_rx7_100mhz.toml``), and the
       README's table of both parts.
   * - RX7-6
     - Sign-off's second mutant draw leaves seven survivors in the
       derivative that no test answers, three of them fit internals that
       were never analysed, so a real fault among them would pass.
     - medium
     - Each survivor is analysed from the RTL. Mutant 24, the sums phase
       without its reset, is caught by the four-state simulation. The six
       others change only state that no result reads under the specified
       clocks and resets, which a probe or proof checks at every sign-off.
     - Steps ``mutant24-xcheck``, ``fifo-probe``, ``fit-probe`` and
       ``mutant-proofs`` of the derivative's sign-off (run mutants-4).
   * - RX7-7
     - The runs from random register states would pass unchanged if the
       simulator's random start missed some registers or filled them with
       zeros, so a reset fault in those registers would go unseen.
     - medium
     - Every register bit that synthesis reads from the RTL must be known at
       time zero and take both values over 32 starts of the runs' own
       command.
     - Steps ``random-start-check`` and ``eco-random-start-check``, with
       their bad inputs: four-state starts and a dump cut short (run
       xcheck-2).
   * - RX7-8
     - Release 1.5's four-state simulation ran on release 1.4's RTL, so an
       unknown output of the refused ``FIT`` would pass ``make signoff``.
     - low
     - A patched copy of the four-state bench expects the refusal and runs
       on release 1.5's patched RTL in the change's sign-off.
     - Step ``eco-xcheck``, and ``eco-xcheck-test``, where release 1.4's
       RTL and the unpatched bench each fail at that ``FIT`` (run
       xcheck-2).

Release 1.6 lane index register
-------------------------------

The derivative's 10 ns closure moves the register of each lane's stage 15
from the two times to the sample index and range flag (section Seven-channel
derivative of the specification, Throughput and latency). Because it changes
the pipeline, the change was read once by a reader who had no part in it and
who had only the specification and the change. The reader also compared the
old and the new lane in a bounded formal run (12 clock cycles from any state)
and in 200,000 random cycles of simulation. The entries below are that
reader's findings with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LR-1
     - The new lane reads the offset one cycle earlier. If an offset could
       change between a voxel's stage-14 and stage-15 cycles, the index and
       the select would differ from the six-channel lane's. With the offset
       free in every cycle the bounded run fails at its first step and the
       simulation shows 1,676 select mismatches.
     - note
     - None needed. The frame rule of section Per-voxel pipeline and the
       interface's section Where requests meet keep every command out while a
       frame runs, so an offset changes only between frames. The
       specification's derivative section states the condition.
     - ``make rx7-lane-proof`` proves by k-induction (depth 8) that the
       derivative's lane gives the six-channel lane's select, and its
       address whenever it selects, while offsets change only outside
       frames, and ``make rx7-lane-proof-test`` shows the same check failing
       once an offset may change during a frame. Both run in the
       derivative's sign-off and in CI. The reader's bounded run passes
       likewise, and the derivative's bench passes its 15 runs of cases
       unchanged (run rx7-signoff-2).
   * - LR-2
     - Outside frames the new ``trace_addr`` holds until the lane's gate
       next opens, and after a reset it may differ for one cycle.
     - note
     - None needed. The select is low outside frames, because ``valid_15``
       is low, and the reset clears the valid flags in its first cycle, so
       no bank is read with the held address.
     - The four-state simulation and the runs from random register states of
       the derivative (``make xcheck`` and ``make rx7-random-start`` on the
       patched RTL).
   * - LR-3
     - The change was read as an edit of ``rtl/lane.sv``, which would change
       the released six-channel part.
     - blocking
     - The change stands in ``rx7/rtl.patch`` and reaches only the
       derivative's copy. ``rtl/lane.sv`` is unchanged.
     - ``make signoff`` checks release 1.4's DEF and netlist and release
       1.5's views against their digests after the derivative has run.
   * - LR-4
     - The pipeline table of section Per-voxel pipeline names stage 15 the
       transfer register for the times, and the derivative's sizes were
       measured before the change.
     - should fix
     - The shared table stays, as it describes the six-channel part. The
       derivative's section gives its own stage 15 and the netlist's new
       sizes (41,294 cells, 7,501 registers, 224 fewer).
     - The specification's section Seven-channel derivative.
   * - LR-5
     - The trace select is still the AND of ``valid_15`` and the lane's
       range flag, so one gate and the flag line's fanout to seven lanes stay
       ahead of each bank's chip select.
     - should fix
     - Not changed. The select path met 10 ns after routing with the lane's
       index registered (run rx7-close-3), and registering it would bring
       the stage-14 valid flag into each lane.
     - Setup of both grades in sign-off (run rx7-signoff-2).
   * - LR-6
     - The time units' stage-14 registers now drive the index sum, and
       ``t_tx`` fans out to seven sums. The trace banks' clocks are delayed
       for the old path, which makes hold at their address pins tighter now
       that a register drives them.
     - should fix
     - The layout was built and timed again, and both grades signed off
       with hold at the fast corner.
     - Runs rx7-close-3 and rx7-signoff-2.
   * - LR-7
     - The reasoning rests on offsets being stable during a frame.
       The bench should assert it and show an ``OFFSET`` between frames, a
       reset in a frame and the latency of 24.
     - should fix
     - No bench assertion was added. The decoder writes an offset only in
       its idle state, and the frame holds it out of that state until the
       last sum has left, which is the assumption of ``make
       rx7-lane-proof``. The derivative's cases already send ``OFFSET``
       between frames to every channel (run ``offset``) and reset the core
       in a frame at voxel 1000 and in each cycle of the last voxel's flight
       (run ``core_reset``), and the bench reports the latency as
       ``voxel_latency_max``, which sign-off holds at 26 or less.
     - The 15 case runs and sign-off's bench figure (24) in run
       rx7-signoff-2.

Release 1.7 faults
------------------

Release 1.7 mends two faults that the released parts carried, each below the
metal, in one new layout of each part. They were found against the
requirements after release 1.6, not by a review of the plan, and each has
the check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - ID
     - Fault
     - Fix
     - Cover
   * - F17-1
     - ``cmd_ready`` fell only at the third rising edge of ``core_clk``
       after ``core_rst_n`` fell, one edge after the synchronised reset rose,
       so a word presented in the cycle after the second edge was taken at
       the edge that clears the decoder and lost.
     - ``cmd_ready`` is the ready register AND NOT the synchronised reset,
       and the take term uses it (``eco/rtl.patch``, both parts).
     - The bench fails on a high ``cmd_ready`` in that cycle, and run
       ``core_reset`` sends an ``ELEMENT`` word there and a frame that tells
       its value (cases 9 and 10). Both parts' benches fail before the
       change and pass after it.
   * - F17-2
     - The approved cell list applied the AND-OR rule by the name pattern,
       which ``a2bb2o``, ``a2bb2oi``, ``o2bb2a`` and ``o2bb2ai`` escape, and
       the cell-list check read the same list, so 3,591 such gates passed.
     - ``scripts/cell_list.py`` applies the rule by each cell's Liberty
       function and input count, with the name pattern as a cross-check.
     - ``make check-cells-test``, whose cases hold an ``a2bb2o_2`` and an
       ``o2bb2a_2``; it fails with the former script. The check of every
       netlist and routed DEF in sign-off's steps.
