eco-offset-1: per-channel trace offsets on the routed layout of release 1.0
===========================================================================

Release 1.1 gives each receive channel its own trace offset. The change was
made as a functional ECO on the database of release 1.0 after its closure
stage and before fill (``build/layout/9_eco.odb``), by ``make eco-layout``:
``flow/eco_offset.tcl``, then the 1.0 closure stage ``flow/eco.tcl`` and
``flow/finish.tcl`` on the result, and the GDS merge. The RTL change is
``eco/rtl.patch``, applied to a copy under ``build/eco``. The figures are
those of the sign-off run ``signoff run signoff/saft_channel_offset.toml
--record -j 8`` at commit 42fe38f (recorded in 07352ff), which ended::

    PASS  equiv        6 of 6 items passed, 99 s
    PASS  frozen       6 of 6 items passed, 102 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saft_channel_offset: 30 passed; not applicable: rebuilt, levels, faults, record

What the stage does
-------------------

Every start instance is locked before any cell is added, and every object is
found by query. Channel 0's register is the ten flops ``u_decode.offset[*]``.
Their loads are followed through buffers and inverters to the first other
cell, and the registers that each such cell reaches tell its lane: every one
of the 60 cells found reaches exactly one lane. The 50 in lanes 1 to 5 move
to the new registers, bit 9's through a new inverter where the common offset
had one.

The stage adds 50 scan flops ``u_decode.channel_offset[c][b]`` beside channel
0's flop of the same bit, one next-state mux for each channel and bit (channel
0 included, whose old next-state logic differed from bit to bit), the word
bits cleared in reset, a load select for each channel from (bit 27 low, or
index c) and the state and opcode decode, and the refusal of bit 27 high with
a channel above 5. The refusal turns the engine's next state from IDLE to
REFUSED, so it patches the D inputs of ``state[3:0]``, ``cmd_ready`` and
``stat_busy``. Their old next state arrives late from the frame checks, and an
OR cell in front of ``stat_busy`` cost 0.8 ns at ss in a first try (slack
+0.055 ns), so each patch is an inverter and a NAND or NOR. The 18 start
cells that the change leaves without a load (channel 0's old next-state
logic and the buffers that led the common offset to lanes 1 to 5) are
removed and listed under ``except`` of the ``[frozen]`` table.

The new flops hang on six leaf clock buffers of their own, cloned from the
leaves of channel 0's register on the gated configuration subtree. Groups of
up to ten flops are formed by place, after the groups of bits 1 and 4, which
lie 250 and 480 um from the others, are split off; a first grouping by
position alone put one flop of the main group on bit 4's leaf and pulled that
leaf 70 um away, 0.16 ns late. Each leaf's size was chosen against its
reference leaf at ss on estimated wires::

    clkbuf_leaf_eco_offset_0, 5 sinks, beside clkbuf_leaf_28__00456_: clkbuf_8, mean arrival at ss 4.659 ns against 4.657
    clkbuf_leaf_eco_offset_1, 5 sinks, beside clkbuf_leaf_22__00456_: clkbuf_4, mean arrival at ss 4.533 ns against 4.532
    clkbuf_leaf_eco_offset_2, 10 sinks, beside clkbuf_leaf_29__00456_: clkbuf_8, mean arrival at ss 4.708 ns against 4.666
    clkbuf_leaf_eco_offset_5, 10 sinks, beside clkbuf_leaf_30__00456_: clkbuf_8, mean arrival at ss 4.725 ns against 4.691

Each new flop is stitched ahead of the nearest flop of the nearest chain of 1
to 8, the shortest of equals. The chains went from 678 794 795 794 795 794 795
794 795 flops to 678 794 795 794 795 799 836 798 795: chain 0, the
``adc_clk`` chain, is unchanged. A first version traced the chains through
buffers only and stopped at the inverter pairs that repair had put in seven
chains, so its chain list was short and the scan shift check failed on it;
the trace now passes inverter pairs.

Only touched nets are routed again (``global_route -start_incremental`` and
``-end_incremental`` round the edit, then the router). The stage runs no
repair on estimated wires: a hold repair there buffered 27 to 28 untouched
``t_out`` to ``t_rx_15`` paths whose extracted slack was above 0.13 ns. On
sign-off's extraction, 34 scan inputs of new flops missed the 0.05 ns hold
margin, since the gated subtree runs about 0.15 ns behind the main tree at ff
and their scan data comes from lane and time-unit flops. Each got clkbuf_2
delay cells at its own pin, 78 in all, and one round left none under the
margin. A general hold repair in the closure stage had first put in 589
buffers, most on the launching flops' other loads. The closure stage then
found four new nets (the idle decode and the load select between the decoder
and the registers) over their slew limit and buffered them, which ends the
change at 251 cells added.

Before routing, on estimated wires, both modes were timed at both corners
(``eco_placed_func.rpt``, ``eco_placed_shift.rpt``)::

    func   slow  setup WNS   0.284   hold WNS   0.166     fast  setup WNS   4.903   hold WNS  -0.090
    shift  slow  setup WNS   7.683   hold WNS   0.166     fast  setup WNS  11.125   hold WNS  -0.090

The hold misses there are the scan inputs above, mended after routing.

Before and after
----------------

Release 1.0's figures are those of run release-1 (commit 29c34d6); release
1.1's are of this run. Clock figures come from ``make clock-report`` and
``make eco-clock-report`` on the final layouts.

=====================================  ======================  ======================
Figure                                 release 1.0             release 1.1
=====================================  ======================  ======================
setup, func, ss_100C_1v60              +0.311 ns               +0.256 ns
hold, func, ss_100C_1v60               +0.425 ns               +0.345 ns
setup, func, ff_n40C_1v95              +5.103 ns               +5.072 ns
hold, func, ff_n40C_1v95               +0.099 ns               +0.055 ns
setup, shift, ss_100C_1v60             +7.705 ns               +7.705 ns
hold, shift, ss_100C_1v60              +0.425 ns               +0.345 ns
setup, shift, ff_n40C_1v95             +11.176 ns              +11.176 ns
hold, shift, ff_n40C_1v95              +0.099 ns               +0.055 ns
core_clk insertion, mean, ss           4.583 ns                4.601 ns
core_clk skew over registers, ss       0.322 ns                0.454 ns
core_clk insertion, mean, ff           1.633 ns                1.638 ns
core_clk skew over registers, ff       0.135 ns                0.167 ns
port-register skew, core_clk, ss       0.159 ns (limit 0.5)    0.371 ns (limit 0.5)
registers                              7,034                   7,084
cells placed                           44,314                  44,547
cell area                              536,857 um2             539,654 um2
hold buffers, share of cell area       2.82%                   2.88%
utilization of the free L, routed      50.33%                  50.59%
static IR drop, VPWR / VGND            1.49% / 1.16%           1.49% / 1.16%
power (estimate)                       120.3 mW                120.4 mW
wire length                            2.324 m                 2.362 m
cells added / removed / moved          (start)                 251 / 18 / 0
voxel latency, throughput              24 cycles, 1 per cycle  24 cycles, 1 per cycle
=====================================  ======================  ======================

The added cells are 50 sdfxtp_2, 60 mux2_2, 78 clkbuf_2 delay cells, six leaf
clock buffers, 53 gates of decode, reset and inversion, and the four buffers
of the closure stage: about 2,800 um2, 0.5% of the cell area, against the
plan's estimate of 1,500 um2. The plan counted neither the new next-state
logic of channel 0 nor the hold delay cells.

Setup at ss fell by 0.055 ns. The worst path is now the frame check from
``x_step`` into ``state[0]``, through the refusal patch, at +0.256 ns; release
1.0's worst path (trace bank 2 to lane 4) is at +0.296 ns, 0.015 ns lower
than before, because the gated subtree's branch buffer now drives eight
leaves more. Hold at ff fell to +0.055 ns, on the scan inputs of new flops,
which the delay cells bring just over the 0.05 ns margin. The core_clk skew
and port-register skew rose because the new flops are port registers of
``cmd_data`` on the late gated subtree; their latest clock pin is at 4.97 ns
at ss against a mean of 4.60 ns, within sign-off's 0.5 ns.

Picture
-------

.. image:: eco-offset-1.png

The region of the new cells (x 71 to 1105 um, y 491 to 861 um), with the new
cells highlighted, drawn by ``make eco-picture`` (``flow/eco_picture.tcl``).
The registers and muxes sit north of trace bank 2 beside channel 0's flops,
the bit 4 group at x 330 um, and the refusal patches beside the decoder's
state registers at the west edge.

Checks
------

* The equivalence check of the final netlist against the resynthesized
  patched RTL passed (6 of 6 items). Sign-off's RTL check left 729 of 21,698
  points to random cycles, as it did for release 1.0.
* The patched bench passed 16 of 16 items, with the directed run ``offset``
  and the 1.0 run ``commands`` on 1.1 expectations (its random unused bits set
  bit 27 on two OFFSET words). Mutants: 28 of 30 caught, survivors 13 and 20
  as in release 1.0, none in the changed logic. Coverage 100% of lines and
  99.7% of branches, the one missed branch in release 1.0 code.
* ``make eco-nrx5`` runs the N_RX = 5 case (an OFFSET to channel 5 refused)
  on a copy of the bench, since sign-off builds only N_RX = 6; it passes, and
  ``make eco-nrx5-test`` fails the same case at N_RX = 6 as it must.
* Project checks on the ECO layout: scan shift of 9 chains, 1,672 shifts,
  every bit matched; four-state simulation of the patched RTL, no output
  unknown at 16,258 samples; utilization 50.55% as placed and 50.59%
  routed; hold buffers 2.88%; every cell approved; ``make views`` wrote and
  checked every view of the 1.1 block.

runs/signoff.csv
----------------

The record file holds each configuration's figures under its own name:
``saft`` for release 1.0 and ``saft_channel_offset`` for release 1.1. Each
sign-off run compares its figures with its own rows only, and ``--record``
renews only its own rows.
