drc-1: the kit's design rules at the SRAMs, on release 1.7 and after the fix
============================================================================

Release 1.7's layouts were built again from commit b78c366 into an empty
build folder (``make gds``, and the derivative's ``gds`` target in
``build/rx7``). The derivative's GDS has the digest of release 1.7's
hand-off GDS in ``rx7/views.sha256`` at that commit. The six-channel part
has no committed digest; its flow reported the release's figures (cell area
552,867.7 um2, setup +0.113 ns at ss by the flow's timer). The kit's
``sky130A_mr.drc`` then ran in KLayout with front end, back end and grid on
these GDS files, in which the SRAMs' layouts are merged and the pin shapes
copied to the drawing layer.

Release 1.7's layouts
---------------------

On the whole six-channel GDS (763 s at 4 threads) the deck gave 1,984
markers of three rules and no other::

    via3.1    504   via3 outside of moduleCut should be rectangular
    via3.1_a  1344  min. width of via3 outside of moduleCut : 0.2um
    via3.2    136   min. via3 spacing : 0.2um

They lie in 30 groups, at the four corners of each SRAM's supply ring, among
them (21.830, 1040.630) um. There the power grid's links pass had put a 4 by
4 via3 array where a stub crosses the SRAM's ring inside its outline, 0.08
um off the array that the SRAM's own layout has there, so the cuts merged
into shapes that are not rectangles and stand 0.12 um apart. The two SRAM
layouts alone give no marker under the same deck (46 and 83 s).

``make gds-drc`` (``scripts/gds_drc.py``, commit 372e771) on the same files,
each SRAM's outline grown by 5 um and cut out::

    six channels  FAIL, 1,984 markers on 7 outlines: via3.1 504, via3.1_a 1344, via3.2 136   (110 s)
    derivative    FAIL, 2,248 markers on 8 outlines: via3.1 576, via3.1_a 1536, via3.2 136   (93 s)

Sign-off's drc alone (``signoff run signoff/saft_rx7_100mhz.toml --only
drc``) on the derivative's release 1.7 layout::

    PASS  drc          3 of 3 items passed, 682 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

After the fix
-------------

A first try took these vias out in the power grid stage. That changed the
global placement of both parts, and the derivative's global route then had
four gcell edges with more wires than tracks beside ``u_trace1``, so the
flow stopped there. A second try (commit 372e771) took them out of the
routed block in the finish stage: ``make gds-drc`` passed on both parts and
sign-off's grid, routing and lvs passed on the six-channel part, but its ir
check failed at 100 MHz::

    FAIL  ir           1 of 2 items passed, 373 s
            fail drop/VPWR: 5.114 % (at most 3), 81.8 mV at u_trace1.u_macro (1393.23, 390.51)

The vias had linked each stub to the SRAM's ring, on which the drop of the
turned trace banks' supply rests. Each SRAM's corner array is 3 by 3 cuts of
0.2 um at a 0.68 um pitch, about the centre of the grid's 4 by 4 array at a
0.4 um pitch. So the finish stage now draws each of the grid's vias inside
an SRAM outline again as a 3 by 3 array at a 0.68 um pitch about its own
centre, with the same metal (56 in the six-channel part, 64 in the
derivative). The stages before it are unchanged, so placement and routing
are release 1.7's: the six-channel final DEF differs from the one rebuilt
from b78c366 in those vias' lines alone (their via and their place in the
wire list), and of the derivative's hand-off views only the final DEF and
the GDS change. On these layouts:

* ``make gds-drc`` passes on all 7 and 8 outlines (six channels 89 s at 4
  threads). Each of the markers that it prints as wholly in the margin
  (1,373 and 1,659) lies within 0.6 um of the cut's edge, where shapes are
  cut short; they are left to sign-off's drc;
* ``signoff run signoff/saft_100mhz.toml --only grid,ir,lvs,routing`` on the
  six-channel layout passes, with a static drop of 1.62% on VPWR and 1.24%
  on VGND (release 1.7: 1.61% on VPWR, run release-10);
* a KLayout XOR of every layer against the GDS rebuilt from b78c366 differs
  in layer 70/44 (via3) alone, in both parts: 896 cut shapes (32.6 um2) in
  the six-channel part and 1,024 (37.3 um2) in the derivative, the grid's
  former cuts beside the SRAMs' own.

The check's own cases (``make gds-drc-test``): a stand-in macro with a via3
array and the top's own array laid 0.08 um over it fails with via3.1,
via3.1_a and via3.2 (132 markers); a clean via inside the outline whose met3
and met4 are drawn as pin shapes alone passes, and the same file under the
deck without the pin shapes counted as metal gave m4.3_a and via3.4_a.

Release 1.8's GDS under the whole deck
--------------------------------------

The final GDS of both parts as run release-11 built them (commit 7b5c1cb;
equal, but for write dates, to those above) went whole through the same
deck, front end, back end and grid, with the pin shapes already copied to
the drawing layer by ``flow/gds.py``; the layouts have no fill. Neither
gave a marker in any of the deck's 236 rules (six channels 632 s,
derivative 666 s, at 4 threads each).
