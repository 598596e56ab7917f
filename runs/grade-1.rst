grade-1: release 1.2 measured at 100 MHz
=========================================

Release 1.2's RTL and flow were built with the 100 MHz grade's SDC variables
(``core_clk`` 10 ns, ``adc_clk`` 20 ns, port budgets 7.2, 4.0 and 4.8 ns)
from synthesis through the clock tree stage and global route, in an empty
build folder of commit c37da6c::

    make GRADE=saft_100mhz build/layout/8_global_route.odb
    make GRADE=saft_100mhz grade-report
    make GRADE=saft_100mhz GRADE_REPORT=saft grade-report

The report (commit 68a13dc) reads the global-routed database with scan flops,
clock gates, the built tree, OCV and uncertainty in, and times it with the
grade that ``GRADE_REPORT`` names. Synthesis mapped for the 10 ns period, so
the netlist is not release 1.2's. Hold is repaired only after the detailed
route in this flow, so the hold figures below are from before its repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 timed at 10 ns
     - grade-1 at 10 ns
     - grade-1 at 12.5 ns
   * - setup WNS at ss, route stage report
     -
     - -1.308 ns
     -
   * - setup TNS at ss, route stage report
     -
     - -3.083 ns
     -
   * - setup WNS at ss, grade report
     - -2.158 ns
     - -1.300 ns
     - +0.280 ns
   * - setup TNS at ss, grade report
     - -1,086.2 ns
     - -3.283 ns
     - 0
   * - failing setup endpoints
     - 1,140
     - 8
     - 0
   * - hold WNS at ff, before hold repair
     - -0.086 ns
     - -0.037 ns
     - -0.061 ns
   * - cells at synthesis
     - 37,160
     - 40,702
     - 40,702
   * - placed cell area
     - 500,644 um2
     - 522,155 um2
     - 522,155 um2
   * - placed utilization of the free L area
     - 46.93%
     - 48.95%
     - 48.95%
   * - cell area at global route
     - 529,907 um2
     - 548,499 um2
     - 548,499 um2
   * - gcell edges over the adjusted capacity at global route
     - 479 by 649 tracks
     - 388 by 423 tracks
     - 388 by 423 tracks

The first column is release 1.2's own global-routed database (run
signoff-8's build) timed with the 100 MHz SDC. No gcell edge was short of
real tracks in any build. The grade report routes the database afresh for
its parasitics and congestion, which gives its own overflow figures (1,028
edges at 10 ns); the table gives the route stage's. After the clock tree
stage grade-1 stood at -0.767 ns and -1.535 ns.

Failing endpoints
-----------------

At 10 ns eight endpoints fail in grade-1, grouped by unit and by the stage of
the specification's per-voxel pipeline table:

==============  =====  =====  ========  ========  ========
Unit            Stage  Count  Worst     Median    Least
==============  =====  =====  ========  ========  ========
resets          \-     5      -1.300    -0.909    -0.461
trace wrappers  16     2      -0.109    -0.104    -0.098
fit             \-     1      -0.016    -0.016    -0.016
==============  =====  =====  ========  ========  ========

The worst path of each group:

- Resets: ``core_rst_n`` to ``u_adc_reset_sync.stage2`` (``RESET_B``), 1.59 ns
  of data in 6 stages (``and2_1`` 0.39 ns, two ``buf_12`` 0.32 and 0.31 ns).
  The bound is one ``core_clk`` period, but the reset inputs' delays count
  from the mean clock arrival (5.40 ns at ss) with the command budget
  (4.0 ns), so 9.4 ns of the 10 ns bound is launch. At 12.5 ns the same
  construction left 2.4 ns.
- Trace bank address (lane transfer register, stage 15, to the macro, stage
  16): ``u_lane[0].u_unit.t_rx_15[3]`` to ``u_trace0.u_macro``, 9.37 ns in 30
  stages, the largest ``fa_2`` 1.17 and 0.96 ns and the launching ``sdfxtp_4``
  0.85 ns.
- Fit: ``u_fit.u_datapath.right[2]`` to the multiplier's ``high_low[30]``,
  9.04 ns in 27 stages (``sdfxtp_4`` 0.88 ns, ``xnor3_2`` 0.75 ns,
  ``nand3_2`` 0.64 ns).

In release 1.2's own database timed at 10 ns, 1,140 endpoints fail, in every
arithmetic stage: the time units' tangent products (stage 7, 332 endpoints,
-2.158 ns), the fit (305, -2.153 ns), the trace bank addresses (-2.061 ns),
the decoder (-1.868 ns), the lanes, the tree and the reciprocal. Synthesis
for 12.5 ns had spent that slack on area (it reported about 2.9 ns to spare
by its estimate), so the 10 ns synthesis alone removed all but the groups
above.

Groups that the plan names
--------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - grade-1, 12.5 ns
     - grade-1, 10 ns
     - Worst path
   * - decoder frame check
     - +2.850 ns
     - +0.331 ns
     - ``u_decode.nz[2]`` to ``state[0]``, 8.22 ns in 19 stages
   * - SRAM reads from the falling edge
     - +4.601 ns
     - +3.346 ns
     - trace bank 1 port 1 to its read register, 0.88 ns in 5 stages (curve
       banks 0.42 ns)
   * - SRAM input setups
     - +2.082 ns
     - -0.109 ns
     - lane transfer register to the trace bank address, as above
   * - samples to their registers
     - +13.115 ns
     - +9.991 ns
     - ``smp_valid``, 1.13 ns
   * - commands to their registers
     - +1.949 ns
     - +0.420 ns
     - ``cmd_valid`` to the decoder's clock gate, 1.15 ns
   * - voxel sums to their ports
     - +3.878 ns
     - +2.626 ns
     - ``u_tree.sum_22[16]``, 1.76 ns
   * - status to its ports
     - +4.037 ns
     - +2.722 ns
     - ``stat_fit_reject``, 1.86 ns

The frame check keeps its two cycles with 0.33 ns to spare, so the fallback
of the plan (the product ``nx * x_step`` in the cycle that takes the last
word) is not needed.

Area
----

The 10 ns synthesis has 3,542 more cells and 14,444 um2 more cell area than
release 1.2's (``scripts/unit_area.py``, which counts a cell without a unit's
name for the unit that its output reaches). The time units took 6,556 um2,
the fit 5,477, the lanes 1,255, the reciprocal 363, the tree 224 and the
decoder 210. Placement repair added about 7,100 um2 more than at 12.5 ns. The
placed cell area of 522,155 um2 is 48.95% of the free L area, 10,121 um2 over
the 48% edge of the window (512,034 um2), and the floorplan check fails on it.

Four further builds, each in an experiment checkout of commit c37da6c or
68a13dc with only the synthesis setting changed, were taken to placement or
global route:

=======================================  ==========  ==========  ============  ==========
Build                                    placed      placed      setup WNS,    failing
                                         area (um2)  util.       route stage   endpoints
=======================================  ==========  ==========  ============  ==========
grade-1, synthesis at medium effort      522,155     48.95%      -1.308 ns     8
synthesis at high effort                 514,283     48.21%      -0.904 ns     7
synthesis at high effort, four tries     514,283     48.21%      not run       not run
synthesis at max effort                  514,283     48.21%      not run       not run
synthesis at 10.5 ns, layout at 10 ns    542,948     50.90%      -1.276 ns     not run
=======================================  ==========  ==========  ============  ==========

At high effort the fit's endpoint passes and the seven left are the reset
group (-0.864 ns) and the two trace bank addresses (-0.126 ns). The frame
check keeps +0.625 ns, the SRAM reads +2.149 ns and the command inputs
+0.383 ns. Four tries and max effort each kept the high-effort netlist byte
for byte, so synthesis settings alone give no more. A synthesis for 10.5 ns
left the layout's repair to find the last 0.5 ns, which cost 28,665 um2 more
than the high-effort build and overflowed 1,722 gcell edges.

A routed build
--------------

One more build took synthesis at high effort and the reset inputs' delays on
the bare clocks (the first lever below), both in an experiment checkout of
commit c37da6c, through the detailed route and its repairs on the extracted
wires (``build/layout_r/9_route.odb``). Neither the eco stage nor sign-off
was run on it.

=====================================================  ==================
Figure                                                 routed build
=====================================================  ==================
placed cell area                                       512,729 um2, 48.07%
setup WNS at ss, global route                          -0.063 ns
setup WNS / TNS at ss, routed and extracted            -0.052 / -0.052 ns
hold WNS at ff, routed and extracted                   +0.078 ns
hold buffers                                           1.36% of the cells
core_clk mean insertion and skew at ss                 5.235 ns, 0.503 ns
=====================================================  ==================

One endpoint fails on the routed wires: the read select of trace bank 1
(``u_trace1.u_macro/csb0``), by 0.052 ns. The next is trace bank 0's at
+0.21 ns, then the time units' tangent products at +0.31 ns. The reset
bounds pass with 8.0 ns to spare once their delays start at the bare clock.
The placed area is 695 um2 over the 48% edge. The reset change alone moved
the high-effort netlist's placed area from 514,283 to 512,729 um2, so such
small area figures move by some 1,500 um2 from one synthesis to the next.

Congestion and the curve read registers
---------------------------------------

``scripts/grade_congestion.py`` places each congested gcell of the route
stage's map beside the SRAM banks and follows the clock nets of the SRAM
read registers up the tree.

In release 1.2's database 350 of the 649 tracks over capacity lie in the
channel between the two curve bank columns, and 130 on the die's west edge
beside them. The curve banks' read registers arrive 0.154 ns after the mean
of every register at global route (up to 0.269 ns). None of their 36 leaf
nets crosses a congested gcell, but 129 of the 224 registers hang four and
five levels below two branch nets that cross 47 and 40 congested gcells
(``clknet_11_10_0_core_clk``, ``clknet_12_14_0_core_clk``), both in the
channel between the columns. This run builds no detailed route, so it does
not show where the rest of the 0.54 ns that sign-off read in run signoff-8 is
added. The detours of those two branches through the crowded channel are the
likely place.

In grade-1 the map moved: 155 of the 423 tracks over lie south of the trace
banks and only 15 between the curve bank columns. The curve read registers
arrive 0.027 ns after the mean (from -0.199 to +0.153 ns). Two of their 37
leaf nets (15 registers) cross six congested gcells, and one branch over 131
of them crosses 18. So the late curve read registers follow the placement of
the congestion, not the curve banks themselves.

Levers
------

.. list-table::
   :header-rows: 1

   * - Group
     - Lever
     - Area
   * - resets, -1.30 ns
     - The reset inputs' delays on the bare clocks, so that the bound of one
       period holds the 1.6 ns to the synchronisers. This changes synthesis
       at 80 MHz too (the netlist differs), so it comes with the
       implementation.
     - none
   * - trace bank addresses, -0.11 to -0.13 ns at global route, and a read
       select by 0.052 ns when routed
     - Lever 4: the lanes placed toward the trace banks. Lever 1 if that is
       short: each lane's three-operand 23-bit index sum as a carry-save row
       into a parallel-prefix adder.
     - none for lever 4; about 2,000 to 3,500 um2 for lever 1, by estimate
   * - fit multiplier, -0.016 ns
     - None beyond the repair on extracted wires after the detailed route,
       which starts within 0.3 ns. It passes at high effort.
     - none
   * - placed area, 695 to 2,249 um2 over at high effort
     - Synthesis at high effort is kept. Max effort and more tries gave the
       same netlist, so the rest must come from the structure (lever 1 in the
       time units and the fit, which took 12,000 um2 of the growth) or from
       area recovery on the paths that keep slack.
     - 700 to 2,300 um2 to recover, with margin for the spread between
       builds

Judgement
---------

100 MHz is reachable with the fixed cycle counts. With synthesis for the
period, every logic path is within 0.13 ns at global route, the frame check
keeps its two cycles with 0.33 to 0.63 ns to spare, the SRAM reads have 2.1 ns
or more in their half cycle, and every port budget is met. The reset group
fails by the constraint's construction, not by logic, and passes once its
delays start at the bare clocks. The routed build misses setup at one SRAM
select by 0.052 ns, with hold and its buffers well inside their limits. The
binding item is the area bound: the best builds place at 48.07 to 48.21% of
the free L area, 695 to 2,249 um2 over the window, and no build here met
both. The binding path is the lanes' read select and address into the trace
banks. The grade is therefore confirmed, and the implementation must close
the trace bank selects and addresses while it recovers about 0.5% of placed
area.

Not run
-------

No build here was signed off, and only the one above was routed, without its
eco stage, so sign-off's hold, clock and power figures at 100 MHz are not
known. The area by unit is an attribution by fan-out, not synthesis by
module. The high-effort and 10.5 ns builds changed ``tools/synth.tcl``, and
the routed build also ``constraints/func.sdc``, in their experiment
checkouts only.
