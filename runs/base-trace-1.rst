base-trace-1: where release 1.4's cell area and tree-stage start come from
==========================================================================

Release 1.4 (run release-6) is release 1.3's netlist and floorplan with 468
spare cells fixed in the rows after global placement and with the trace
banks' clock pins two ``clkbuf_4`` stages late. Its routed cell area is
547,116 um2 against 536,729 um2 for release 1.3 (run rebuild-3, which
repeats release-5), 10,387 um2 more, of which the spares are 3,786 um2. Its
tree stage reported setup at -1.398 ns at ss before its repair, against
-0.574 ns in release 1.3. This run traces both by stage and by unit, as a
note for the next base. Release 1.4 stays as it is, and no build was changed.

What was read
-------------

The stage logs, the stage reports and the DEF of every stage, from the scan
swap to the eco stage, of rebuild-3 and release-6. Areas are the LEF sizes of
the masters, counted as the flow counts cell area (fill, decap, taps and
macros left out), and they repeat the flow's figures to 0.1 um2. Synthesis
leaves the combinational cells without hierarchical names, so each such cell
was given the unit of the registers and ports that it drives, and so were the
hold buffers where they are counted by unit. The working build was being
rebuilt while this was read and was not used. Of runs spares-1 to spares-3
only the stage summaries printed by ``make`` survive, not their stage logs or
databases.

The reports give no more than WNS and TNS at the tree's start, so the tree
stage was run again outside the checkout from a copy of each build's detailed
placement, with each release's own flow scripts and extra timing reports at
the start and after each repair step. Both runs wrote a tree-stage DEF equal
to their build's own from the components on, so the figures below are those
of rebuild-3 and release-6. Two more runs on release 1.4's placement changed
one thing each: one late ``clkbuf_4`` stage instead of two (the setting of
run spares-2), and the 43 spare flops taken out before the tree.

The tree stage's start
----------------------

The -1.398 ns is one endpoint, the enable of ``u_decode``'s clock gate from
``cmd_valid``. The tree builder moves clock gates as it builds the tree, and
it moved this one 846 um in release 1.4 (241 um in release 1.3), so the
``or2_1`` that drives the enable was left with 0.148 pF of wire (0.042 pF in
release 1.3). The design repair, the first step of the stage's repair,
mends this net and lifts the endpoint to -0.241 ns. Setup then stands at
-0.326 ns, better than release 1.3's -0.708 ns after the same step::

     1    0.056    0.436    0.467    9.829 ^ input13784/X (sky130_fd_sc_hd__buf_2)
     5    0.021    0.336    0.589   10.417 ^ _36629_/X (sky130_fd_sc_hd__and2_1)
     1    0.148    2.118    1.785   12.203 ^ _36630_/X (sky130_fd_sc_hd__or2_1)
                   2.120    0.061   12.264 ^ u_decode.u_clock_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                           -0.813   10.866   library setup time
                                    -1.398   slack (VIOLATED)

What release 1.4 carries into the repair is breadth. After the design repair,
561 endpoints lay within the repair's 0.3 ns margin (273 in release 1.3) and
TNS was -21.8 ns (-5.5 ns). Of these, 156 start at the command ports
(``cmd_valid``, ``cmd_data``) and end in ``u_decode``, against 7 in release
1.3. With ideal clocks at placement such a path has about 0.5 ns more than
after the tree, where it starts at the late-derated mean arrival and ends at
an early-derated register (5.34 against 4.81 ns at ss into
``u_decode.positions[6][3]``). Release 1.3's placement repair rebuilt 400
cones of logic, 196 of their cells in front of ``u_decode``, and left these
paths with room. Release 1.4's placement repair started from the same WNS
(-1.724 ns) but took its rebuilding step back, and rebuilt none. The worst
path into ``u_decode.positions[6][3]`` then takes 4.97 ns from its port
through the synthesized ``or3_2`` and ``or3b_2`` (1.05 and 1.08 ns each),
against 3.30 ns in release 1.3. The clock is not the cause, since both ends
of that path came 0.10 to 0.11 ns later in release 1.4 than in release 1.3.

===============================================  ==================  ===================
Tree stage, core_clk at ss                       release 1.3         release 1.4
===============================================  ==================  ===================
setup WNS / TNS with the tree built (ns)         -0.574 / -4.697     -1.398 / -23.484
the same after the design repair (ns)            -0.708 / -5.530     -0.326 / -21.834
failing endpoints                                42                  197
endpoints within the 0.3 ns margin               273                 561
of which from the command ports                  7                   156
mean insertion / register skew (ns)              4.982 / 0.321       5.087 / 0.236
tree buffers, core_clk / adc_clk                 1,210 / 68          1,143 / 70
u_decode clock gate moved by the tree builder    241 um              846 um
===============================================  ==================  ===================

Endpoints within the 0.3 ns margin with the tree built, by unit, and the
worst slack of each (ns):

====================  ===============  ===============  ===========================
Unit                  release 1.3      release 1.4      worst path, release 1.4
====================  ===============  ===============  ===========================
u_time[0-6]           174 (-0.171)     267 (-0.268)     from u_decode.positions
u_decode              13 (+0.048)      161 (-1.398)     from cmd_valid, cmd_data
u_lane[0-5]           33 (-0.181)      54 (-0.231)      from u_trace1 read data
u_fit                 37 (-0.052)      54 (-0.005)
u_tree                4 (+0.142)       14 (-0.244)      from u_lane[1].product
u_capture             6 (-0.574)       5 (-0.645)       u_capture.timer
others                6                6
====================  ===============  ===============  ===========================

Release 1.3's worst path at the start was ``u_capture.timer[1]`` to
``u_capture.busy`` (-0.574 ns), then ``u_capture.timer[13]`` (-0.470 ns). In
release 1.4 the gate enable is followed by ``u_capture.timer[12]``
(-0.645 ns), ``u_capture.busy`` (-0.332 ns) and eleven ``u_decode``
registers fed from ``cmd_data[8]`` and ``cmd_data[30]`` (-0.33 to -0.31 ns).

Where the area comes from
-------------------------

Up to the detailed placement release 1.4 carries the spares and 2,390 um2 less
of everything else, since its placement repair rebuilt no cones. The tree
stage then grew 34,927 um2 against 27,514 um2. In that stage the repair runs
a first pass on every failing endpoint and then, at high effort, a pass on
what is left within its margin, which was ``u_trace0`` csb0 (the lanes'
select into trace bank 0) in both releases. That second pass rewrote logic
across the block and was kept. By the repair's own count it rebuilt about
30,000 cones in release 1.4 and 5,000 in release 1.3. On release 1.4's
placement with one late stage the same pass ended worse than it began and
was taken back, and the stage ended at 521,440.1 um2 with 253 hold buffers
(run spares-2's figures exactly), 15,220 um2 below release 1.4 and 6,410 um2
below release 1.3 with the spares. The second late stage itself is six
``clkbuf_4`` cells, 45 um2. The routing stages then added 1,577 um2 more than
in release 1.3, mostly hold buffers on the extracted wires (1,358 against
1,159), of which ``u_time`` took 532 (303) and ``u_decode`` 143 (38).

=====================================  ======  =======  ======  =======  ==========
After the stage (cells, um2)           1.3     1.3      1.4     1.4      difference
                                       cells   area     cells   area     (um2)
=====================================  ======  =======  ======  =======  ==========
scan swap and global placement         37,785  490,975  37,785  490,975  0
spares (1.4 only)                                       38,253  494,761  +3,786
scan stitch                            37,776  490,930  38,244  494,716  +3,786
detailed placement and repair          40,349  500,336  40,308  501,733  +1,396
tree stage                             48,932  527,850  52,309  536,660  +8,810
global route and repair                49,073  530,541  52,571  539,868  +9,327
detailed route and repair              50,259  536,729  53,961  547,116  +10,387
=====================================  ======  =======  ======  =======  ==========

The eco stage changed nothing in either release.

.. list-table:: What the repair stages added (cells, um2)
   :header-rows: 1

   * - Stage
     - Kind
     - release 1.3
     - release 1.4
   * - detailed placement
     - buffers
     - 2,144, 13,240
     - 2,165, 13,786
   * -
     - cones rebuilt, synthesized cells taken out
     - 400 (983 cells, 7,445), 614 (-5,220)
     - none, 161 buffers and inverters (-1,289)
   * -
     - cells resized (net, from the DEFs)
     - 7,062, -6,284
     - 7,188, -5,706
   * - tree stage
     - tree buffers, SRAM pin buffers included
     - 1,298, 13,398
     - 1,239, 12,955
   * -
     - logic rewritten by the repair
     - 12,016 cells to 19,121, +13,545
     - 13,227 cells to 24,087, +23,916
   * -
     - cells resized
     - 766, -702
     - 982, -1,659
   * -
     - repair buffers, net
     - -268, -1,079
     - -356, -1,625
   * -
     - hold buffers
     - 448, 2,352
     - 258, 1,341
   * - global route
     - repair buffers and resized cells
     - 132 and 791, +2,643
     - 130 and 779, +2,478
   * -
     - logic rewritten, hold buffers
     - none, 9 (48)
     - 172 cells to 259 (+492), 45 (238)
   * - detailed route
     - hold buffers
     - 1,159, 6,006
     - 1,358, 7,084
   * -
     - repair buffers, cells resized
     - 27 (99), 33 (+83)
     - 32 (115), 33 (+49)

By unit, most of the difference sits in the time units and the fit unit,
and it appears at the tree stage:

=========================  =========  =========  =========  =========  =========  =========  =========  ==========
Unit (um2)                 placed     placed     tree       tree       tree 1.4,  routed     routed     routed
                           1.3        1.4        1.3        1.4        one stage  1.3        1.4        difference
=========================  =========  =========  =========  =========  =========  =========  =========  ==========
u_time[0-6]                204,495    203,082    210,293    215,125    204,679    210,810    215,738    +4,928
u_fit                      136,933    136,871    140,655    141,930    138,439    140,793    142,210    +1,418
u_decode                   21,394     20,968     21,229     21,564     21,174     21,412     21,728     +317
u_trace0-2                 5,773      5,906      5,707      5,702      5,927      5,728      5,902      +174
u_recip                    19,017     19,006     19,944     20,045     19,030     19,964     20,074     +110
u_lane[0-5]                40,182     39,224     42,467     42,761     41,036     42,830     42,912     +83
u_tree, u_seq              12,101     12,051     12,561     12,621     12,446     12,566     12,633     +67
u_fifo                     31,509     31,509     31,499     31,506     31,506     31,500     31,506     +6
u_curve0-3                 6,837      6,832      6,808      6,788      6,814      6,850      6,815      -35
u_capture, u_capture_adc   6,691      6,544      6,571      6,526      6,550      6,588      6,565      -23
other logic                2,165      2,170      2,158      2,208      2,170      2,158      2,201      +43
clock tree                 0          0          13,398     12,955     12,910     13,398     12,955     -443
repair buffers             13,240     13,786     12,208     11,800     13,653     13,642     13,348     -294
hold buffers               0          0          2,352      1,341      1,321      8,491      8,741      +250
spares                     0          3,786      0          3,786      3,786      0          3,786      +3,786
total                      500,336    501,733    527,850    536,660    521,440    536,729    547,116    +10,387
=========================  =========  =========  =========  =========  =========  =========  =========  ==========

Other logic is the reset synchronisers, the flag registers, the frame gate
and the top-level registers. The one-stage column differs from release 1.4
by 15,220 um2, of which 10,446 um2 are in ``u_time``, 3,491 um2 in ``u_fit``,
1,725 um2 in ``u_lane`` and 1,015 um2 in ``u_recip``, while the repair
buffers are 1,853 um2 fewer.

Report lines of the tree stage (``cts.rpt``), release 1.3 and then release
1.4::

    == tree built, before repair
      slow  setup WNS  -0.574 TNS    -4.697   hold WNS   0.021 TNS     0.000
    == repaired and legalized
      hold buffers 432, 2264.7 um2, 0.43% of 527850.0 um2 cell area (limit 8.0%)

    == tree built, before repair
      slow  setup WNS  -1.398 TNS   -23.484   hold WNS   0.009 TNS     0.000
    == repaired and legalized
      hold buffers 251, 1306.3 um2, 0.24% of 536659.7 um2 cell area (limit 8.0%)

Runs spares-1 to spares-3
-------------------------

The tree stage ended at 520,256.5 um2 in spares-1, 521,440.1 um2 in spares-2
and 536,659.7 um2 in spares-3, by their stage summaries. Spares-2 and spares-3
share one detailed placement and differ only in the late stages and their
limit, and the run with one stage on release 1.4's placement repeats
spares-2's figure to the 0.1 um2, so the 15,220 um2 between them are the kept
high-effort pass described above. Up to the tree stage spares-1 differs from
spares-2 only in the scan stitch, where one chain no longer ends at a spare
flop. Its 1,184 um2 less was not traced, since its placement was not run
again.

For the next base
-----------------

- Read the tree stage's start after its design repair, and report the worst
  paths there. The start of release 1.4 is one gate enable that the tree
  builder stretched, and the design repair removes it.
- Time the command port paths at placement with the tree's cost. About
  0.5 ns of derate on the insertion delay appears only once the tree is
  built, so whether these cones are repaired at placement or rewritten at the
  tree stage now turns on whether the placement repair keeps a rebuilding
  step. A setup margin of about 0.5 ns on the paths from ``cmd_valid`` and
  ``cmd_data`` at placement should be tried.
- Take the tree stage's area as a figure of every change to the tree. The
  second late stage cost 45 um2 of buffers and 15,220 um2 of repair, through
  the high-effort pass on ``u_trace0`` csb0. The select into bank 0 wants a
  fix that leaves no endpoint within the margin after the first pass, or the
  tree stage should be compared with the repair effort below high, which
  should leave that pass out (not tried).
- Compare the stages' areas with the table above, not only the routed area.
  In both releases the result turned on one step of a repair that was either
  kept or taken back.

Not traced
----------

Why release 1.4's placement repair took its rebuilding step back was not
traced. The legalization around the fixed spare cells moved cells 93,914 um in
all against 91,282 um, and the repair's first two steps reached the same WNS
in both (-1.724 and -0.774 ns). Nor was it traced why the tree builder moved
the ``u_decode`` and ``u_time[5]`` gates 846 and 829 um in release 1.4 (241
and 1 um in release 1.3). Thirty-two of the 38 core_clk spare flops sit on
gated clock nets, five of them on ``u_time[5]``'s, four of those in the small
clusters on the top edge. With the 43 spare flops taken out before the tree,
release 1.4's placement gave another tree (1,273 core_clk buffers, insertion
up to 6.6 ns) that started at -0.751 ns at the same gate enable, so the spare
flops' own part in the tree could not be told from that of the placement. The
extra hold buffers of the routed stage are given by unit only. The units of
unnamed cells follow their loads and are approximate where a cone feeds more
than one unit.
