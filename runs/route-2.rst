route-2: clearing the layout faults of signoff-1
================================================

The back end of commit 7de4a30 was run on the placement of the frozen RTL
(commit 7e82d1e) that the front end of that commit gives. The flow's own checkers
on the routed database, before and after:

=========================================  ================  ===========
Check                                      route-1           route-2
=========================================  ================  ===========
antenna violations (check_antennas)        4 nets            0
pins over slew, capacitance or fanout      19                0
router checker markers                     86                76 (notch pins)
VPWR to VGND markers                       2 shorts, 2 near  0
routed setup / hold, slow, extracted       -0.024 / +0.385   +0.182 / +0.262
routed setup / hold, fast, extracted       +4.81 / +0.091    +4.73 / +0.112
hold buffers, share of cell area           4.07%             3.65%
utilization of the free L area, routed     50.3%             51.6%
=========================================  ================  ===========

Causes and fixes:

* Each SRAM input has 0.06 um2 of gate, so a net with no diffusion can carry
  only about 15 um of met3 or met4. One mask net was tied off by a tie cell
  and ran 37 um on met4, two data nets ran about 200 um of met4 along the
  trace channel, and one address net hopped to met4 and cut its pin off from
  the driver while met3 was etched. Nets into SRAM inputs now route on met1
  to met3 and reach a met4 pin by a via (301 nets).
* The one repair round on extracted wires had inserted a buffer pair whose
  net the incremental route took 3,544 um round the SRAMs, and nothing
  checked after that route. Repair rounds now repeat until no pin is over a
  limit, and the stage fails on any fault left.
* Core met4 straps ended 0.6 um above the curve copies and 0.07 to 0.25 um
  beside their top-edge read pins, which left the router only a via inside the
  pin against the macro's met3 obstruction. Straps that end at a macro edge
  are now drawn back to their own bar.
* The trace row's VPWR bars ran across the channels between the banks, where
  the VGND rail-to-strap vias have met3 pads. The bars now stop 0.4 um short of
  the rows. The LVS short that sign-off named at an antenna diode was this same
  short: it joined the whole of VPWR and VGND, and the diode was only the first
  instance that the extraction lists.

The readiness gate before repair on routed wires moved from the global route
estimate to the first extracted detailed route, because global routes detour
through the crowded ways past the curve copies that the detailed router does
not take (-0.53 ns at global route, +0.205 ns after the first detailed route).

A further try (route-3) gave the routed repair a 20% slew and capacitance
margin to cover the gap between this flow's extraction and sign-off's. It made
the one remaining slew miss worse (``u_curve2.u_macro/addr1[3]`` at 1.603 ns
against 1.51 before) and raised the slow-corner clock skew to 1.10 ns, so it
was reverted, and route-2 was rebuilt from the committed scripts, which gave
the same DEF to the byte.
