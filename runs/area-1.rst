area-1: cell area from the placement repair
===========================================

Run impl-1 placed 514,283 um2 of cells, 48.21% of the free L area, against
the floorplan window's 48% edge and an aim of 47.5% (506,700 um2). The growth
over release 1.2 (500,644 um2 placed) splits about evenly between synthesis
and the placement repair:

=====================================  ===========  ===========
Cell area (um2)                        release 1.2  impl-1
=====================================  ===========  ===========
as synthesized                         446,257      453,307
with scan flops                        490,574      497,625
placed, after repair                   500,644      514,283
added by the placement repair          10,070       16,658
=====================================  ===========  ===========

By instance name, cones rebuilt by setup repair hold 21,608 um2 in impl-1
against 8,270 um2 in release 1.2, in place of the synthesized cells they
replace. Setup repair starts from -5.03 ns (``u_time[5].u_unit.step_11``)
and sizes every cell of the block for slack and area, 5,071 up and 7,502
down.

Each trial below changed one setting of synthesis or of the setup repair on
the placement, on impl-1's netlist unless it says otherwise, in an experiment
checkout of commit 50ff91f, and was judged at the detailed placement. Slack
is the placement report's, at ss with placement parasitics.

=================================================  ==========  ======  =========  ========
Trial                                              placed      util.   WNS (ns)   failing
                                                   area (um2)
=================================================  ==========  ======  =========  ========
impl-1                                             514,283     48.21%  +0.30      0
synthesis for area (450,288 um2 synthesized)       514,705     48.25%  -0.13      1
power and area recovery after the repair           514,283     48.21%  +0.30      0
slack beyond the target given to area              510,878     47.89%  +0.21      0
the same, with synthesis for area                  513,855     48.17%  -0.14      1
the same, with 1% of period worth 0.5% of area     510,883     47.89%  -0.01      1
the same, with no cones rebuilt                    504,155     47.26%  -0.94      74
light rebuilding alone                             514,283     48.21%  +0.30      0
slack to area and light rebuilding (kept)          506,755     47.51%  +0.22      0
the same, with cones rebuilt from their leaves     506,755     47.51%  +0.22      0
=================================================  ==========  ======  =========  ========

Power and area recovery found nothing to take, since the repair had already
sized the block for area. Giving the spare slack to area took 3,400 um2. With
light rebuilding as well, which looks at few and small cones and keeps the
arithmetic that synthesis shaped for the clock off the worst path, the repair
takes 7,528 um2 less than impl-1's with setup met. Rebuilding no cones at all
saves more but leaves 74 endpoints failing, and synthesis for area only moves
the area into the repair. Both kept settings are the router's own and stand
in ``tools/place_repair.tcl``, which the placement stage sources before setup
repair.

The kept trial was taken through the clock tree, routing and the eco stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - impl-1
     - area-1
   * - placed cell area
     - 514,283 um2, 48.21%
     - 506,755 um2, 47.51%
   * - setup WNS at ss, global route, flow
     - -0.049 ns
     - -0.015 ns
   * - setup WNS at ss, routed and extracted, flow
     - +0.087 ns
     - +0.199 ns
   * - hold WNS at ff, routed and extracted, flow
     - +0.104 ns
     - +0.062 ns
   * - hold buffers
     - 1.48%
     - 1.59%
   * - core_clk mean insertion and skew at ss, routed
     - 4.734 ns, 0.437 ns
     - 4.875 ns, 0.590 ns
   * - gcell edges over the adjusted capacity at global route
     - 445, by 550 tracks
     - 731, by 986 tracks
   * - gcell edges short of real tracks
     - 0
     - 0

The placed area lands 54 um2 above the aim of 47.5%, inside the window.
The congestion of the global route rose with the denser placement, but no
edge is short of real tracks. Sign-off's figures of this layout are in run
signoff-10.
