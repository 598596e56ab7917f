r17-close-1: the six-channel part laid out from its patched RTL
===============================================================

Release 1.7 lays the six-channel part out anew from release 1.4's sources
with ``eco/``'s patches (the refused ``FIT`` and ``cmd_ready`` low from the
second edge of a core reset), on the cell list that removes the
mixed-polarity AND-OR gates by function (commits 56f3cfd to 614cb92).
Synthesis gives 41,482 standard cells (7,084 registers), 3,697 more than
release 1.4's 37,785, where the 3,591 ``a2bb2o``, ``a2bb2oi``, ``o2bb2a``
and ``o2bb2ai`` gates went. The estimate at 10 ns keeps 0.09 ns.

The first layout used release 1.4's flow settings (run r17-place-1). The
netlist starts at 46.85% of the free L area against release 1.4's 46.07%, and
the repair after placement, which upsized 6,421 cells and added 1,837
buffers to reach +0.58 ns, left the placement at 48.95%, over the window of
44 to 48%. The routed layout met 10 ns on the flow's timer (+0.171 ns), but
the eco stage stopped on four pins near their limits.

The second layout took the derivative's closure settings of run rx7-close-3
(run r17-close-1): the router's placement setting that gives slack beyond the
target to area, and 1.0 ns of setup margin in the repair after the tree. The
placement came to 47.81%, and global routing took 0.62 ns from the tree
stage's +0.728 ns. The route stage met setup at +0.371 ns but left seven slew
pins that neither its repair nor the eco's could mend: six nets were routed
2.6 to 2.9 mm for a span under 0.5 mm, round the curve group, as three were
in the derivative's release 1.6 layout. With the derivative's eco step that
buffers such a net at the point of its route farthest from its pins, moved
into the shared flow (commit 71e812f), the eco left no pin within 2% of a
limit (run r17-close-2)::

    detoured net net61365: rebuffer78793/A, 2830 um routed for a span of 495 um, sky130_fd_sc_hd__buf_8 at (1031.1 1165.2)
    detoured net net62927: sram_input16628/A, 2772 um routed for a span of 479 um, sky130_fd_sc_hd__buf_12 at (1040.8 1201.0)
    pins over a limit 0, rows within 2% of a limit 0

All runs below are at 10 ns, the slow corner and four threads, with the
flow's slacks in ns (the eco's on sign-off's extraction).

============  ================  ===========  ======  ==========  ============  =======  ==============
Run           Placement repair  Tree margin  Placed  Tree stage  Global route  Routed   After the eco
============  ================  ===========  ======  ==========  ============  =======  ==============
r17-place-1   flow default      0.3 ns       48.95%  +0.380      -0.190        +0.171   stopped, 4 pins
r17-close-1   slack to area     1.0 ns       47.81%  +0.728      +0.111        +0.371   stopped, 7 pins
r17-close-2   slack to area     1.0 ns       47.81%  +0.728      +0.111        +0.371   +0.113
============  ================  ===========  ======  ==========  ============  =======  ==============

The worst path at global route in r17-place-1 was the decoder's clock-gate
enable, which the ``cmd_ready`` change lengthens by the reset's AND gate in
front of the take term; in r17-close-2 it keeps +0.48 ns after routing. The
layout of r17-close-2 was built again after the flow changes of commits
8c51002 (unit regions, empty for this part) and 1b7fae0 (eco rounds, of
which this part needs one), and its final DEF and netlist were equal byte
for byte. Two whole sign-offs of it, run before the release's own, passed
every check but ``record``, whose recorded figures were release 1.5's: at
12.5 ns setup +1.615 ns, hold +0.056 ns, logic power 22.556 mW against the
goal of 22.76 mW. Routed utilization is 51.83%, and hold buffers take 1.57%
of the cell area. Only one seed was run for each setting.
