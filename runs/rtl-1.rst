rtl-1: carry-save lanes and time units
======================================

Run impl-1 placed 514,283 um2 of cells (48.21%), and its worst routed path
was a lane's ripple index sum into a trace bank's read select (+0.09 ns).
Run lane-1 showed that distance does not bind that path. Two RTL changes
followed, both inside their stages (commit 78d1f06):

- Each lane's three-operand index sum is a carry-save row into a Brent-Kung
  carry tree, and the range test checks bits 19 to 14 of both times apart,
  since either time at 2^14 or more is out of range for any offset.
- The time units' tangent (stage 7) and depth (stage 13) products are
  radix-4 rows reduced to two carry-save rows, which the stage registers
  hold. The adds that stages 8 and 14 already had finish them, so register
  names, widths and cycle counts stay.

The variants were first judged at the detailed placement, with the default
setup repair, in an experiment checkout:

=========================================  ============  ============  ========  =======
Variant                                    synthesized   placed        placed    failing
                                           (um2, total)  (um2)         WNS (ns)
=========================================  ============  ============  ========  =======
impl-1                                     2,069,773     514,283       +0.30     0
lanes only                                 2,070,111     531,547       +0.53     0
lanes and both products (kept)             2,063,123     500,336       +0.12     0
lanes and the depth product only           2,066,456     504,800       -0.06     1
=========================================  ============  ============  ========  =======

With the lanes alone the repair no longer stopped at the trace banks and
spent 24,700 um2 on its own slack target. A radix-4 weight product and a
masked product in the lane, and the tangent product alone, changed the
lane's or unit's area by under 100 um2 in synthesis of the unit and were not
placed. The fit's multiplier was not changed.

The kept RTL was then routed twice, with and without the placement repair
settings of run area-1, at four threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - area-1 settings
     - default repair (kept)
   * - placed cell area
     - 46.63%
     - 500,336 um2, 46.90%
   * - gcell edges over the adjusted capacity at global route
     - 1,453, by 2,329 tracks
     - 1,146, by 2,021 tracks
   * - setup WNS at ss, global route
     - -0.257 ns
     - -0.115 ns
   * - setup WNS at ss after the detailed route
     - -0.959 ns, the stage stops
     - +0.100 ns
   * - hold WNS at ff after the detailed route
     - not reached
     - +0.079 ns
   * - core_clk skew at ss, global route
     - 0.967 ns
     - 0.660 ns (routed)

The settings that gave spare slack to area packed the new netlist tighter,
the global route overflowed further, and the detailed route missed setup by
0.96 ns, so they are off by default. The default repair routed with setup
met. Its worst path is still a lane's select into trace bank 0, now 8.5 ns
of data, since synthesis rebuilt the carry tree as full adders where its own
estimate showed slack::

    u_trace0.u_macro/csb0      required 15.29  arrival 15.19  slack +0.10
    u_trace2.u_macro/addr0[8]  required 15.10  arrival 14.83  slack +0.28

The bench passes in both grades, the gates run passes, the netlist is
proved equal to the RTL, and sign-off's mutants check caught 29 of 30 (the
survivor is in the fit adder, not in the changed code). The new lane sum was
proved equal to the former one. The time units' stage registers now hold
other values, so they were compared over 2 million random and corner-value
cycles against the former unit, with no difference at the outputs, and no
proof was run for them.
