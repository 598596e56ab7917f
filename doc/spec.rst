Moselle-SAFT specification
==========================

Moselle-SAFT forms a synthetic-aperture image of one shot in an anisotropic
medium. A fit unit turns calibration arrival times into a curve of one-way
delay per unit depth, indexed by the tangent of the ray angle. Seven time
units read that curve for every voxel, six lanes turn the pair delays into
weighted samples from the captured traces, and an adder tree sends one 32-bit
partial sum per cycle to the compounding block. The block is the level
``saft``, implemented flat on sky130hd with a reduced cell list. The ports,
commands and status are defined in the interface description.

Clocks and modes
----------------

The block has two speed grades on one layout, both signed off from release
1.3 on. The 100 MHz grade gives a 50 MS/s sample rate.

==========  =====================  =====================  =======================================
Clock       80 MHz grade           100 MHz grade          Domain
==========  =====================  =====================  =======================================
core_clk    12.5 ns (80 MHz)       10.0 ns (100 MHz)      everything except the sample input stage
adc_clk     25 ns (40 MHz), async  20 ns (50 MHz), async  sample input registers, FIFO write side
==========  =====================  =====================  =======================================

The clock ratio is 2:1 in both grades. The mode ``func`` runs these clocks
with ``scan_en`` and ``test_mode`` low. The mode ``shift`` has both high and
both clocks at 40 ns (25 MHz) in both grades.

Units
-----

============  ===================================  ==========================================
Unit          Modules                              Function
============  ===================================  ==========================================
decoder       ``cmd_decode``                       packet parser, configuration registers,
                                                   frame checks, engine state, status
fit           ``fit_unit`` and its parts           normal equations, solve, acceptance
                                                   tests, curve tabulation and write
sequencer     ``voxel_seq``                        one voxel per cycle over the grid
reciprocal    ``depth_recip``                      pipelined 1/z
time units    ``time_unit`` (7)                    tangent, curve read and interpolation,
                                                   depth scaling
lanes         ``lane`` (N_RX)                      pair sum, trace address, sample, weight
tree          ``sum_tree``                         N_RX products to one sum
capture       ``capture_adc``, ``sample_fifo``,    sample input, crossing, trace writes
              ``capture_core``
wrappers      ``sram_curve``, ``sram_trace``,      macros, clock gates, synchronisers
              ``clock_gate``, ``sync_cell``
============  ===================================  ==========================================

The receive count ``N_RX`` is a parameter of ``saft``, planned 6. Seven
channels need a fourth trace bank, which the seven-macro part cannot have, so
only 5 and 6 serve it. Seven channels are the derivative of section
Seven-channel derivative, with eight macros. The
planned size is 38,000 cells, which the units share as follows. The counts
are from module-level synthesis of each unit (run synth-1):

=============  ===========  ===========  =========================================
Unit           Plan         Synthesized  Note
=============  ===========  ===========  =========================================
fit            10,660       10,660       planned at 7,000 at first; corrected to
                                         its measured size, which its 33 by 33
                                         multiplier (2,889 cells) and the exact
                                         58-bit sums set
time unit      3,300 (x7)   2,426 (x7)
lane           450 (x6)     549 (x6)
tree           800          416
reciprocal     1,500        1,515
sequencer      400          407
=============  ===========  ===========  =========================================

The decoder, capture, sample FIFO, memory wrappers and flag lines take the
rest. The whole design synthesized to 36,995 logic cells in run synth-1 and
36,915 in release 1.2. No unit is padded or cut to meet its plan. On the cell
list of release 1.7, which removes the mixed-polarity four-input AND-OR and
OR-AND gates, the same design synthesizes to 41,482 standard cells, 9.2% over
the plan of 38,000, because the 3,591 such gates of release 1.4's netlist are
each built from two or three smaller cells (run r17-close-1).

Per-voxel pipeline
------------------

A frame issues one voxel per cycle. The register stages, counted from the
issue register (stage 0), are:

=====  =====================  ===============================================
Stage  Unit                   Content
=====  =====================  ===============================================
0      sequencer              issue register: x, z, valid, first, last
1-5    reciprocal             normalize, seed, Newton residual, Newton product,
                              scale; r at stage 5
6      time unit              fanout register, one copy of (x, z, r) per unit
7-8    time unit              tangent product P = (x - x_e) * r
9      curve SRAM             bin address registered by the macro
10     curve wrapper          read data register beside the macro
11-12  time unit              interpolation D = D_k + f * dD_k
13-14  time unit              depth scaling t = z * D
15     lane                   transfer register for (t_tx, t_rx)
16     trace SRAM             sample index registered by the macro
17     trace wrapper          read data register beside the macro
18-19  lane                   apodization product
20-21  tree                   two adder levels a cycle
22     tree                   output register, the ``vox_`` ports
=====  =====================  ===============================================

So a voxel's sum leaves 22 cycles after its issue, 23 register stages in all,
against the limit of 26. The decoder takes one cycle after the frame's last
word to check the grid and one to load the first voxel, so the first sum
leaves 24 cycles after that word is taken. The check tests the far ends as
``nx * x_step <= (2047 - x0) + x_step`` and
``nz * z_step <= (4095 - z0) + z_step``, which keeps the decrement and the
offset off the product's path. The valid, first and last flags
travel beside the data. A frame ends in the cycle after its ``vox_last`` sum,
so no command can change the configuration, traces or curve that voxels in
flight still read.

Arithmetic
----------

All values are integers. ``>>`` is an arithmetic shift right (floor), and a
product or sum is exact unless a width is given.

Reciprocal
~~~~~~~~~~

For ``z`` in [16, 4095]::

    s  = leading zeros of z in 12 bits            # 0 to 7
    m  = z << s                                    # 12 bits, m[11] = 1
    i  = m[10:3]
    y0 = SEED[i] = floor(2^24 / (4096 + 16 i + 7))
    e  = 2^24 - m * y0
    y1 = (y0 * e) >> 13
    r  = (y1 << s) >> 3                            # r is about 2^30 / z

Tangent and curve address
~~~~~~~~~~~~~~~~~~~~~~~~~

For a unit with element position ``x_e``::

    P     = (x - x_e) * r                          # tangent times 2^30
    ok    = -2^31 <= P < 2^31                      # tau in [-2, 2)
    u     = P + 2^31                               # 32 bits when ok
    bin   = u[31:24]
    f     = u[23:16]

Interpolation and depth scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The curve word at ``bin`` holds ``D_k`` in bits 31:13 (unsigned, D times 2^14)
and ``dD_k`` in bits 12:0 (signed, the step to the next point, times 2^14)::

    D = D_k + ((f * dD_k) >> 8)                    # D times 2^14
    t = (z * D) >> 10                              # one-way delay, samples times 2^4

Between the 1/64 steps of tau the delay follows z times the chord of ``D``,
which near a sharp minimum of ``D^2`` that the acceptance admits (A near 64,
vertex value near 1/256) lies up to about 41% above ``z D(tau)``.

Pair index and weight
~~~~~~~~~~~~~~~~~~~~~

For lane c, with ``t_tx`` from unit 0, ``t_rx`` from unit c + 1 and the
lane's own offset ``offset_c``::

    n     = (t_tx + t_rx + (offset_c << 4) + 8) >> 4   # nearest sample, sum 23 bits signed
    ok_c  = ok_tx and ok_rx and 0 <= n <= 511
    s     = ok_c ? trace_c[n] : 0
    p_c   = s * weight[c]
    sum   = p_0 + ... + p_(N_RX-1)                    # sign-extended to 32 bits

Calibration accumulation
~~~~~~~~~~~~~~~~~~~~~~~~

Each pair adds its features ``a = dx^2``, ``b = dz^2``, ``c = 2 dx dz`` and
target ``y = t^2`` (``t`` with 4 fraction bits, so ``y`` has 8) to nine exact
sums::

    Saa += a*a   Sbb += b*b   Scc += c*c
    Sab += a*b   Sac += a*c   Sbc += b*c
    Say += a*y   Sby += b*y   Scy += c*y

Solve in floating point
~~~~~~~~~~~~~~~~~~~~~~~

The solve uses a floating-point format with a sign, a 12-bit signed exponent
``e`` and a 32-bit mantissa ``m`` with ``m[31] = 1``, value
``m * 2^(e - 31)``. Zero has ``m = 0``. Every operation truncates toward zero.

* ``float(v)`` of a sum: the top 32 bits of ``|v|`` from its leading one,
  ``e`` the position of that one.
* ``mul``: ``p = ma * mb`` (64 bits). If ``p[63]``, ``m = p[63:32]`` and
  ``e = ea + eb + 1``, else ``m = p[62:31]`` and ``e = ea + eb``.
* ``add`` and ``sub``: order the operands by magnitude (exponent, then
  mantissa). Extend both mantissas by two zero bits, shift the smaller right by
  the exponent difference (to zero at 34 or more), then add or subtract. A sum
  that carries out shifts right by one (``e + 1``). A difference is normalized
  left by its leading zeros. An exact zero gives zero. The sign is the larger
  operand's.
* ``div``: ``q = floor((ma << 32) / mb)``. If ``q[32]``, ``m = q[32:1]`` and
  ``e = ea - eb``, else ``m = q[31:0]`` and ``e = ea - eb - 1``.

With ``M11 = Saa, M22 = Sbb, M33 = Scc, M12 = Sab, M13 = Sac, M23 = Sbc`` and
``v1 = Say, v2 = Sby, v3 = Scy`` converted by ``float``, the sequencer runs,
left to right within each line::

    d1  = M11
    l21 = M12 / d1
    l31 = M13 / d1
    d2  = M22 - l21 * M12
    t32 = M23 - l31 * M12
    l32 = t32 / d2
    d3  = M33 - l31 * M13 - l32 * t32
    z2  = v2 - l21 * v1
    z3  = v3 - l31 * v1 - l32 * z2
    C   = z3 / d3
    B   = z2 / d2 - l32 * C
    A   = v1 / d1 - l21 * B - l31 * C

The fit is rejected if a pivot is zero or negative, or if ``d2 < 2^-12 M22``
or ``d3 < 2^-12 M33`` (the scale-free pivot test, each pivot against its own
diagonal entry), with each test made before the division that uses the pivot.
Zero is stored as sign 0, exponent 0 and mantissa 0, and orders below every
other magnitude, so adding zero returns the other operand. ``sub`` is ``add``
with the second operand negated, and ``mul`` and ``div`` take the exclusive OR
of the signs. The rejection reasons are tested in this order: fewer than three
pairs, the three pivots, the coefficient range, positive definiteness, the
end points, the vertex.

The command decoder refuses a ``FIT`` taken while fewer than three pairs are
held, so no fit starts, ``stat_fit_reject`` keeps its value and
``stat_cmd_error`` is set as for any refused command (see the interface
description, section Commands). The fit unit keeps its own test of the pair
count, which no input sequence reaches.

Fixed-point coefficients and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient is converted to a signed integer with 16 fraction bits,
truncated toward zero, taking the target's 8 fraction bits into account::

    A_f = trunc(A * 2^8)     B_f = trunc(B * 2^8)     C_f = trunc(C * 2^8)

A coefficient whose magnitude is 1024 or more (``|X_f| >= 2^26``) rejects the
fit. The model is accepted when all of these hold, in exact integers::

    A_f > 0,  B_f > 0,  A_f * B_f > C_f^2
    E_m = 4 A_f - 4 C_f + B_f,   E_p = 4 A_f + 4 C_f + B_f
    2^8 <= E_m <= 2^24,  2^8 <= E_p <= 2^24
    if |C_f| < 2 A_f:
        2^8 A_f <= A_f * B_f - C_f^2 <= 2^24 A_f       # vertex value, times A_f

The bounds 2^8 and 2^24 are ``D_min^2 = 1/256`` and ``D_max^2 = 256`` with 16
fraction bits. ``D_max = 16`` samples per LU follows from the largest sample
index that a pair can reach at ``z_min = 16``. There its two one-way delays of
``16 * D`` reach at most 512 samples, one past the trace, where a pair
contributes 0. ``D_min = 1/16`` keeps the square root and the curve word's
range analysis finite.

Curve tabulation
~~~~~~~~~~~~~~~~

For ``k`` from 0 to 256 and ``j = k - 128`` (so ``tau = j / 64``)::

    Q_k  = A_f j^2 + 128 C_f j + 4096 B_f          # D^2 times 2^28
    D_k  = floor(sqrt(Q_k))                        # D times 2^14
    dD_k = D_(k+1) - D_k                           # k < 256

The ``Q_k`` are formed by exact finite differences, forward from
``Q_0 = 16384 A_f - 16384 C_f + 4096 B_f`` with first difference
``-255 A_f + 128 C_f`` and second difference ``2 A_f``. Note that the vertex's
upper bound can never decide a fit, because a convex ``D^2`` whose end points
are at most 256 has its minimum below that too. Word ``k`` of every curve
copy, for ``k`` from 0 to 255, is ``{D_k[18:0], dD_k[12:0]}``. All acceptance
tests finish before the first write.

Range bounds
~~~~~~~~~~~~

The widths follow from the input ranges in the table below by interval
arithmetic, refined by an SMT solver with a binary search on each bound, as in
the reference on bit-width allocation with SAT-Modulo Theory (Section 3.2).
The range table is generated by ``model/range_analysis.py`` and kept in
the range analysis.

==========  ==============================================
Input       Range
==========  ==============================================
x, x_e      -2048 to 2047 LU
z           16 to 4095 LU
dx, dz      -4096 to 4095, 0 to 4095 LU
t           0 to 511.9375 samples
samples     -2048 to 2047
weight      0 to 1023
offset      -512 to 511
==========  ==============================================

Trace offsets
-------------

The decoder holds one signed 10-bit offset register for each lane among its
configuration registers, cleared by the core reset. Lane c reads register c
where the lanes of release 1.0 read one common register, and nothing else in
the pipeline moves. Register 0 is the register of release 1.0, so its load
enable must include bit 27 and c, or every ``OFFSET`` would still load it. The
command's fields and refusals are given in the interface.

Capture and crossing
--------------------

``capture_adc`` registers the ``smp_`` inputs on ``adc_clk`` and pushes every
valid word, with its first flag, into ``sample_fifo``. The FIFO is eight words
deep with Gray-coded pointers and two-stage synchronisers. ``capture_core``
pops a word whenever one is present, on ungated ``core_clk``, so the FIFO
drains whether a capture is armed or not and cannot overflow (``core_clk``
pops at twice the sample rate). An armed capture stores the ``smp_first`` word
and the next 511 words at addresses 0 to 511 of all three trace banks through
port 0. Bank j holds channel 2j in bits 11:0 and channel 2j+1 in bits 27:16.
A capture counts ``core_clk`` cycles from its arming and times out at 16,384.

The pointer crossings and the FIFO data path are bounded by one
``core_clk`` period without clock latency (12.5 ns in the 80 MHz grade and
10.0 ns in the 100 MHz grade), with no hold check.
The FIFO data is a qualified crossing, held stable by the write pointer's
synchroniser.

Resets
------

The ``core_clk`` domain has a synchronous reset. ``core_rst_n`` passes a
two-stage synchroniser with no asynchronous clear, so assertion and release
both follow ``core_clk`` and no register feeding the ``vox_`` outputs can
change between clock edges. The sample input stage and the FIFO's write side
are cleared asynchronously by a reset synchroniser on ``adc_clk`` whose clear
is asserted by either reset, and released after two ``adc_clk`` edges. The
read side is reset synchronously by the core reset or by ``adc_rst_n``
synchronised to ``core_clk``. The write side pushes only once the read side is
out of reset, as seen through a synchroniser, so the pointers always start
together. A reset of 8 ``core_clk`` cycles covers the two synchroniser
stages on each side and the one cycle that clears the valid flags of the
pipeline. Datapath registers have no reset, because every result is qualified
by a valid flag that is reset.

Scan and clock gating
---------------------

Flops are swapped for scan flops after the floorplan and stitched by placement
into nine chains. Chain 0 holds the ``adc_clk`` flops and chains 1 to 8 the
``core_clk`` flops, balanced, so no chain crosses a clock and no lockup latch
is needed. No chain ends on a synchroniser's first stage or on a spare flop.
From release 1.4 the spare flops are in the chains of their clock, in
placement order. In ``test_mode`` the
asynchronous resets of the sample input stage come straight from
``adc_rst_n`` and every SRAM chip select is inactive.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``, with
the test enable on ``scan_en``, so every gate is open in scan shift. Each
enable also holds the gate open in reset, because the synchronous resets
behind it need their edge. Release 1.2 adds the last two of the 19 gates:

=========================  ==============  ===============================================
Gate                       Clock           Registers and enable besides reset
=========================  ==============  ===============================================
``u_time[*]`` (7)          ``core_clk``    time unit pipeline, ``frame_busy``
``u_lane[*]`` (6)          ``core_clk``    lane pipeline, ``frame_busy``
``u_tree``                 ``core_clk``    adder tree, ``frame_busy``
``u_fit``                  ``core_clk``    fit unit, busy, a pair, a start, a clear or
                                           the sums still clearing
``u_capture``              ``core_clk``    capture write stage, busy or armed
``u_decode``               ``core_clk``    configuration registers, a command taken
``u_frame_gate``           ``core_clk``    sequencer, reciprocal and the voxel flag
                                           lines, ``frame_start`` or ``frame_busy``
``u_fifo.u_storage_gate``  ``adc_clk``     the eight sample FIFO words, a write
                                           (``push`` with the FIFO not full)
=========================  ==============  ===============================================

A pipeline gate is open from the cycle in which the frame command is taken
until ``frame_busy`` falls after the ``vox_last`` cycle, which is also when
``stat_busy`` falls. The first sum leaves 24 cycles after the frame's last
word, so a gate that closed then would freeze the rest of the frame. The
``vox_`` output registers are ungated, so the edge that clears ``vox_valid``
after the last sum always comes. The reciprocal and the flag lines hold the
last voxel's values while their gate is closed, and only valid voxels reach a
sum. Enable paths into the gates are timed against the gate's own clock.

The clock of ``core_clk`` is the tree builder's tree from a root buffer beside
the port, with every SRAM clock pin on a leaf buffer of its own beside the leaf
of its read registers. The trace banks' pins take ``clkbuf_4`` stages more,
since their read paths, from the falling edge, have 3.2 ns or more to spare,
and the lanes' read selects into them bind setup: one stage in releases 1.2
and 1.3, 0.16 to 0.27 ns after their registers at ss (run setup-1), and two
in release 1.4, 0.39 to 0.54 ns after them at the tree stage, since the tree
around the spare cells brought bank 0's pin 0.34 ns before lane 0's
registers with one (runs spares-2 and spares-3). A trunk to one tap for each group of sinks was built
and came out later (run clock-2). On the routed block of release 1.4 the mean
insertion delay over the registers is 5.31 ns at ss_100C_1v60 and 1.89 ns at
ff_n40C_1v95, with 0.57 ns and 0.18 ns of skew, and the port registers lie
within 0.44 ns and 0.12 ns of the mean (run signoff-11). On the routed block of release 1.2 the mean
insertion delay over the registers is 4.87 ns at ss_100C_1v60 and 1.74 ns at
ff_n40C_1v95, with 0.66 ns and 0.24 ns of skew, and the port registers lie
within 0.11 ns of the mean (run signoff-8). Hold is repaired on the extracted
wires of the detailed route, where the clock nets no longer read the detours
of the global routes (run signoff-7).

Power
-----

Sign-off's power check runs the bench's workload on the final netlist at the
signed-off period. Logic power is the power less the SRAM macros' figure:

==================================  ===========  ===========  =========  ===========  ============
Figure (mW), ss_100C_1v60, 80 MHz   Release 1.1  Release 1.2  1.2 goal   Release 1.4  1.3/1.4 goal
==================================  ===========  ===========  =========  ===========  ============
logic power                         24.64        21.86        20.94      22.05        22.76
clock network                       8.07         6.80         6.05       6.72         7.40
sequential                          11.12        9.77                    9.79
combinational                       5.45         5.29                    5.54
==================================  ===========  ===========  =========  ===========  ============

The release 1.1 figures are from run power-1, the release 1.2 figures from
run signoff-8 and the release 1.4 figures, with the spare cells, from run
signoff-11; the spares' own share is under Spare cells. The storage gate takes the sample FIFO's 584 storage registers
off a clock that runs in every ``adc_clk`` cycle while samples arrive in one
in eleven, and the frame gate stops the 421 registers of the sequencer, the
reciprocal and the flag lines outside frames. Release 1.2's two power goals
are missed and stay open for that release; runs power-2, clock-2 and clock-3
give the levers that were tried and not kept. Releases 1.3 and 1.4 meet the
80 MHz goals of release 1.3.

Memories
--------

=====================  ==========================================  =======================
Instance               Macro                                       Use
=====================  ==========================================  =======================
u_curve0 to u_curve3   ``sky130_sram_1kbyte_1rw1r_32x256_8``       curve copy k serves
                                                                   time units 2k (port 0)
                                                                   and 2k+1 (port 1)
u_trace0 to u_trace2   ``sky130_sram_2kbyte_1rw1r_32x512_8``       bank j serves lanes 2j
                                                                   (port 0) and 2j+1
                                                                   (port 1)
=====================  ==========================================  =======================

The fit writes all four curve copies through port 0 and capture writes all
three trace banks through port 0. Port 1 of curve copy 3 is unused. Read data
follows the falling edge, so each read port's data is registered beside the
macro with no logic between. The SRAM Liberty views are typical only, so every
SRAM path figure is an estimate.

Throughput and latency
----------------------

A frame sends one sum per cycle, which is six pair updates per cycle, from its
first sum to its last with no stall. The compounding block counts sums itself,
so the latency is fixed at 24 cycles from the frame's last command word to its
first sum, of which 22 run from the issue register to the ``vox_`` ports. The
limit is 26. The testbench reports this latency as its figure
``voxel_latency_max``. The per-channel offsets of release 1.1 leave it, and
the rate of one sum per cycle, unchanged.

Timing constraints
------------------

The constraints are in ``constraints/func.sdc`` and ``constraints/shift.sdc``.
Both read the grade's periods and budgets from the mode variables of the
grade's sign-off configuration (``signoff/saft.toml`` for 80 MHz and
``signoff/saft_100mhz.toml`` for 100 MHz), and the flow builds with the
variables of ``GRADE`` (default ``saft_100mhz``, since one layout is built
for the faster grade and judged in both). Every port budget counts from the
mean clock arrival at the registers that serve the port, and keeps its share
of the period in both grades. The reset inputs are the exception: they are
asynchronous, so their input delays count from the bare clock edge.

============================  ===========  ===========  ==================================
Item                          80 MHz       100 MHz      Note
============================  ===========  ===========  ==================================
core_clk                      12.5 ns      10.0 ns      setup uncertainty 375 ps, hold 50 ps
adc_clk                       25 ns        20 ns        asynchronous to core_clk
shift clocks                  40 ns        40 ns        both clocks
``smp_`` input delay          9.0 ns       7.2 ns       36% of the adc_clk period
``cmd_`` input delay          5.0 ns       4.0 ns       40% of the core_clk period
``stat_``, ``cmd_ready``,     6.0 ns       4.8 ns       48% of the core_clk period
``vox_`` output delay
scan ports in ``shift``       10 ns        10 ns        input and output
crossing and reset bounds     12.5 ns      10.0 ns      one core_clk period, no latency
reset port to synchroniser    7.5 ns       6.0 ns       the bound less the ``cmd_`` budget
drivers and loads                                       ``sky130_fd_sc_hd__buf_2``, 20 fF
derates                                                 5% early and late on cells and nets,
                                                        10% on the SRAMs (typical view only)
corners                                                 ss_100C_1v60 for setup, ss_100C_1v60
                                                        and ff_n40C_1v95 for hold
============================  ===========  ===========  ==================================

Uncertainty stays in picoseconds in the faster grade, because the jitter of
the clock source does not scale with the period. The only exceptions are on
the crossings: the sample FIFO's pointer synchronisers and data path are
bounded by a maximum delay of one ``core_clk`` period without clock latency
and have no hold check, and the asynchronous reset inputs are bounded in the
same way to their synchronisers. A reset input's delay is the ``cmd_`` budget
from the bare clock edge, so the wire and buffers from ``core_rst_n`` or
``adc_rst_n`` to every synchroniser stage and clear they reach get 7.5 ns in
the 80 MHz grade and 6.0 ns in the 100 MHz grade, less the stage's setup or
recovery time. In ``shift`` the crossings keep the bound of
their grade's ``func`` mode. The block is one flat level, so flat timing
across a hierarchy does not apply.

Cell list
---------

The approved cells are derived at build time from the installed
sky130_fd_sc_hd Liberty and LEF by ``scripts/cell_list.py``, by removals
only:

* the smallest and largest drive strength of every function, so a function
  with one or two drives loses them all;
* every cell with four or five inputs whose Liberty function is an AND-OR or
  OR-AND form, plain or inverting, with its inputs inverted or not;
* the delay cells (``dlygate``, ``dlymetal``, ``clkdlybuf``);
* every standalone latch.

Clock gates, scan flops, tie cells, antenna diodes, taps, fill and decap are
kept whatever their drive. The script writes the approved list, the dont-use
list that synthesis and every repair step take, and a report of each removal.
The six-input ``a222oi`` and ``mux4`` lie outside the AND-OR rule, so
``a222oi`` goes by the drive rule and ``mux4`` keeps its middle drive.
The rules remove 296 of the library's 437 cells. The ``lpflow`` cells that stay
on the list need a keep-alive rail or a second supply that the block's grid
lacks, so synthesis and layout bar them as well.
``scripts/check_cells.py`` fails on any instance outside the approved list in
a netlist or a placed or routed DEF. Hold repair has no delay cells, so it
builds delay from buffers, and hold buffers are held under 8% of the cell
area.

Floorplan
---------

The outline is an L: the bounding box loses a notch of about a quarter at its
northeast corner, where the ADC capture neighbour sits. The starting
utilization is 46% of the free L area, which is the core L area less the macro
footprints with their 20 um halos, with every flop counted at its scan-flop
area:

    core L area = macro area with halos + cell area after scan / 0.46

``flow/floorplan.py`` derives the outline from the synthesized netlist and
writes the derivation to the build. The arrangement follows the data flow:

================================  ===================================================
Region                            Contents
================================  ===================================================
northwest arm                     the four curve copies, two by two, in R0, each read
                                  register in the channel beside its pins
corner square, west               decoder and fit by the ``cmd_`` and ``stat_`` pins
corner square, centre             sequencer, reciprocal and the seven time units
                                  between the curve group and the trace row
south row                         trace bank 2 in the corner square, banks 0 and 1 in
                                  the southeast arm, in R90, 40 um above the south
                                  edge for the port-0 controls
southeast arm                     lanes, capture and the sample FIFO under the notch
south edge                        adder tree by the ``vox_`` pins
================================  ===================================================

Every macro has pins on all four sides, so each keeps a 20 um halo. The read
data registers of each port are fenced in a region beside that port's data
pins, because the macros' outputs may drive only 0.028 pF. To give those
regions rows, the trace banks stand 55 um apart, the two curve rows 64.9 um
apart, and five rows lie above the top curve row. The first layout from these
rules has a bounding box of 2114.6 um by 1936.6 um and a notch of 1013.8 um by
1093.4 um, with the core L area of 2.96 mm2 and 46.05% of the free L area used
at the start (run place-2). Pins: ``core_clk``, ``core_rst_n``,
``cmd_``, ``stat_``, ``scan_`` and ``test_mode`` on the west edge, ``vox_`` on
the south edge, ``adc_clk`` and ``adc_rst_n`` at the notch's inner corner,
``smp_`` channels 0 to 3 on the notch's south edge and channels 4 and 5 on its
west edge. The notch pin order is written to ``flow/notch_pins.txt``. Signals
use met1 to met4, because met5 belongs to the chip grid.

Power grid
----------

The grid is met1 rails and met4 straps 1.6 um wide at a pitch of 54.28 um for
each net, and the met4 straps are the block's supply pins, on which the chip's
met5 straps land. Met3 is used only in bars along the halos above and below
each macro row, from which short stubs reach the SRAM supply pins, because
met3 straps across the rows cut the rails off from the met4 straps. Core met4
straps that end at a macro edge are drawn back to their own bar, and the bars
stop short of the cell rows, so that neither comes near a signal pin. Vias
join bars, stubs and straps of one net where they cross. Where a stub
crosses an SRAM's supply ring at its corner, inside the SRAM's outline, the
SRAM's layout already has a 3 by 3 via3 array at a 0.68 um pitch. The grid's
generator puts a 4 by 4 array at a 0.4 um pitch there, whose cuts would
overlap the SRAM's, so the finish stage draws each of these vias again as a
3 by 3 array at a 0.68 um pitch about the same centre: its cuts are the
SRAM's own, and the link from the stub to the ring, which the static IR drop
counts on, stays. The kit's design rules are checked on each SRAM's outline
by ``make gds-drc``, since sign-off's drc does not check inside the kit's
macros. Static IR drop is judged at ss_100C_1v60 with
10 mW for each SRAM, fed where the chip's horizontal met5 straps cross the
block's met4 straps. The chip grid is assumed to have one met5 strap of each
rail every 180 um. The block is judged from these feed points alone, so the
3% limit is the block's own and the drop in the chip grid above met5 is the
chip's.

Spare cells
-----------

Each layout since release 1.4 has spare cells spread over the logic, so that
a later fix can be made in the metal and via layers alone. The spares come in two kinds of cluster, from the approved
list at the middle drive strengths:

================  ============  =============  =============================================
Cell              Full cluster  Small cluster  Use
================  ============  =============  =============================================
``inv_2``         2             1              polarity, buffering of the new net
``nand2_2``       2             1              AND terms, with an inverter
``nor2_2``        2                            OR terms
``a21oi_2``       1                            a term added to an existing condition
``o21ai_2``       1                            a term added to an existing condition
``mux2_2``        1             1              a select or a changed constant
``xor2_2``        1                            comparisons, polarity by a control bit
``buf_2``         1                            a hold or load fix on a new net
``sdfxtp_2``      1             1              a register bit, with scan
``diode_2``       2             1              antenna repair of a rerouted net
``conb_1``        2             1              the cluster's tie-offs
================  ============  =============  =============================================

A full cluster is 16 cells and 122.6 um2, a small one 6 cells and 55.1 um2.
The cell lists are ``spare_full`` and ``spare_small`` in
``flow/settings.tcl``.

Full clusters stand in the bulk of the logic, so that every register there
is within 200 um of one. The thin rows between the macros (the channels
between the trace banks, between the curve rows, above the top curve row and
south of the banks) get small clusters at most 300 um apart along each
channel. The spares together take at most 0.5% of the free L area (5,334 um2
of 1,066,739 um2), and their count is derived from the placed design inside
that budget:

* ``scripts/spares.py plan`` reads the globally placed DEF. A channel is a
  free strip beside a macro halo, at least a row high and narrower than
  50 um, between halos or between a halo and the core edge. A bulk register
  is one outside the channels and halos. Full clusters are seeded at the
  bulk register farthest from those placed so far, each step settled by
  moving every cluster to the register nearest the centroid of the registers
  it serves, until every bulk register lies within 185 um (the 200 um less a
  margin for the detailed placer's moves); clusters that the others make
  redundant are then dropped. Each full cluster stands on a register outside
  the read-data fences. Only exclusive regions are fences: a unit's registers
  held to a box (``unit_regions``) let spares in. Each channel of length L gets ceil(L / 300 um)
  small clusters at even spacing. The plan fails if it needs more than the
  budget.
* ``flow/spares.tcl`` (stage ``4_spares``, after global placement) creates
  the clusters by query of the registers, rows, fences and clock nets. Every
  spare input is tied to one of its cluster's ``conb_1`` cells, at most 16
  inputs a tie cell, which keeps each tie net short inside its cluster (the
  tie output's own limit, 1.92 pF at ss, is far off), and the outputs stay
  open. A cluster whose anchor lies
  in a read-data fence joins that fence's group, and the fence must stay
  under 70% full. In release 1.7's layouts no cluster anchor lies in a fence.
  ``make spares-fence-test`` runs this path on a copy of the global
  placement with a small cluster planned in the first fence: its cells must
  join the fence and stay inside it after detailed placement, and three full
  clusters in one fence must stop the stage. The combinational spares and the ties are marked so that
  no repair removes or resizes them, and after the first detailed
  placement they are held in place.
* The spare flop is ``sdfxtp_2``, the design's own kind. Before the tree is
  built its clock pin joins the clock net, gated or not, that most registers
  within 60 um use (at least the 8 nearest vote), so it arrives with them,
  needs no branch of its own and stops when their gate closes. Its data pin
  is tied low, its scan enable is ``scan_en``, and it is stitched into a
  chain of its own clock in placement order. It is held from resizing except
  while the tree builder wires its clock pin. No chain ends at a spare flop,
  since the repairs leave a held cell's output net alone and the wire to
  ``scan_out`` needs them (run spares-1).

``make spares`` checks the placed design against the budget, the floorplan
window of 44 to 48%, both distances and the hold on the combinational spares,
and CI runs it with its bad inputs (``make spares-test``): the placed design
less its busiest full cluster, a budget of 0.2%, and a spare gate left free to
move. A bulk register's distance miss listed in ``signoff/pending`` under the
part's key (``saft-spares``, ``saft_rx7-spares``), a row that starts with the
listed distance, makes the step open rather than passed. A farther distance,
a row on a layout within reach, and every other limit still fail, and
``make spares-test`` holds a case of each beside a listed miss.

Using a spare bit
~~~~~~~~~~~~~~~~~

A fix cuts the tie wire of each spare input that it needs and connects the new
net in metal; the spare's output is connected to its new load. A spare bit is
a spare flop:

* Its data is the new logic's output, built from spare gates of the same or a
  neighbouring cluster.
* It resets through its data logic, as the design's registers do: the
  ``core_clk`` domain resets synchronously, so the data pin takes the new
  value ANDed with ``core_run``, the synchronizer's output that is high out
  of reset, built from a spare ``nand2_2`` and ``inv_2``, or the reset term is
  folded into the new logic with an ``a21oi_2`` or ``o21ai_2``. A spare flop
  is never cleared from the synchronized reset through an asynchronous
  clear, since that net carries chain data in shift, nor from
  ``core_rst_n``, which the crossings check holds to the synchronizers.
* Its clock is its neighbours' clock net. A fix that needs another clock, for
  instance the ungated ``core_clk`` beside gated registers, moves the clock
  pin in metal to a nearby leaf of that clock, and times the hold of the new
  paths, since a metal-only fix cannot add delay cells.
* It stays in its chain: its scan data and scan enable keep their wiring, and
  its output already drives the next flop's scan data, so the chains and the
  tester program do not change.

A metal-only fix cannot resize any cell, so it fits only where a spare gate
and two short wires, about 0.3 ns at ss, fit in the slack of the paths it
joins. The table of room for a later fix below gives each endpoint group's
slack in both grades.

Spare figures
~~~~~~~~~~~~~

.. include:: spare_figures.rst

Room for a later fix
~~~~~~~~~~~~~~~~~~~~

The table is the endpoint-group section of ``make figures`` on the release
layout (run signoff-11, which run release-6 repeated). Its slacks are the
flow's timer's, on parasitics extracted as sign-off extracts them. They differ
from sign-off's most for ``u_trace*`` SRAM address and select at 100 MHz,
where sign-off gives +0.038 ns against +0.053 ns here. The endpoints are
grouped by unit for the register data pins and clock gate enables, by macro
and pin kind for the SRAM inputs, and by pin pattern for the outputs; each
group gives its worst setup slack at ss and hold slack at ff at the grade's
own period (``saft`` at 12.5 ns, ``saft_100mhz`` at 10 ns), and the number
of its timed endpoints.

====================================  ==================  =================  ==============  =========================  ========================  =====================
Endpoint group                        saft setup ss (ns)  saft hold ff (ns)  saft endpoints  saft_100mhz setup ss (ns)  saft_100mhz hold ff (ns)  saft_100mhz endpoints
====================================  ==================  =================  ==============  =========================  ========================  =====================
top level                             +8.812              +0.178             47              +6.312                     +0.178                    47
``u_adc_reset_core_sync``             +6.475              +0.167             4               +4.975                     +0.167                    4
``u_adc_reset_sync``                  +4.926              +0.201             5               +3.426                     +0.201                    5
``u_capture``                         +4.074              +0.135             199             +1.574                     +0.135                    199
``u_capture_adc``                     +13.405             +0.053             149             +10.205                    +0.053                    149
``u_core_reset_sync``                 +6.347              +0.143             4               +4.847                     +0.143                    4
``u_curve*``                          +4.869              +0.141             448             +3.619                     +0.141                    448
``u_decode``                          +2.053              +0.129             685             +0.553                     +0.129                    685
``u_fifo``                            +4.130              +0.160             1405            +1.630                     +0.160                    1405
``u_fit``                             +2.806              +0.091             4227            +0.306                     +0.091                    4227
``u_flags_*``                         +9.506              +0.121             114             +7.006                     +0.121                    114
``u_frame_gate``                      +6.546              +0.752             1               +4.046                     +0.752                    1
``u_lane*``                           +3.005              +0.057             1206            +0.505                     +0.057                    1206
``u_recip``                           +2.885              +0.121             545             +0.385                     +0.121                    545
``u_seq``                             +4.160              +0.168             182             +1.660                     +0.168                    182
``u_time*``                           +3.014              +0.098             4669            +0.514                     +0.098                    4669
``u_trace*``                          +4.254              +0.099             144             +3.004                     +0.099                    144
``u_tree``                            +3.502              +0.133             215             +1.002                     +0.133                    215
``u_curve*`` SRAM address and select  +6.218              +0.183             63              +3.718                     +0.183                    63
``u_curve*`` SRAM data and write      +6.782              +0.173             132             +4.282                     +0.173                    132
``u_trace*`` SRAM address and select  +2.553              +0.174             60              +0.053                     +0.174                    60
``u_trace*`` SRAM data and write      +8.986              +0.036             75              +6.486                     +0.036                    75
``cmd_*``                             +4.241              +0.215             1               +2.941                     +0.215                    1
``scan_out*``                         +2.940              +0.192             9               +1.640                     +0.192                    9
``stat_*``                            +4.092              +0.166             5               +2.792                     +0.166                    5
``vox_*``                             +4.001              +0.181             35              +2.701                     +0.181                    35
====================================  ==================  =================  ==============  =========================  ========================  =====================

A fix made in metal alone with the spare cells needs about 0.3 ns of setup
at ss for a gate and two short wires. Every group has that in the 80 MHz
grade, where the least is ``u_decode`` at +2.053 ns. In the 100 MHz grade
``u_trace*`` SRAM address and select, the lanes' trace selects and addresses
into the banks, has +0.053 ns, and ``u_fit`` (+0.306 ns) and ``u_recip``
(+0.385 ns) have little more than that. A fix on the lanes' trace selects or
addresses therefore needs either the 80 MHz grade alone, signed off for that
fix, or new base layers in which the select path is rebuilt; a fix in
``u_fit`` or ``u_recip`` at 100 MHz has to keep its added wire short. Hold
at ff is at least +0.036 ns in every group, and a metal-only fix cannot add
delay cells, so a fix that makes a short path needs a ``buf_2`` of a
cluster in it.

Seven-channel derivative
------------------------

The derivative serves a seven-element receive array, at ``N_RX`` = 7, the
top of the accepted range. It has the six-channel part's function, the
refused ``FIT`` and the ``cmd_ready`` of a core reset included, with eight
time units, seven lanes, four curve copies and four trace banks, on an
outline of its own, in both grades. Seven channels need a fourth trace SRAM,
so the derivative is a part of its own with eight macros, and the
six-channel part keeps the seven-macro target. The derivative is a copy of
the project in its own build folder, made from the sources that ``eco/``'s
patches give and then the patches of ``rx7/``, and is held to every other
target of the specification. Its ports and command rules
are in the interface description, section Seven-channel derivative.

Units and size
~~~~~~~~~~~~~~

The derivative adds one time unit, one lane, one tree input, twelve bits of
sample path and FIFO word, and the decoder's eighth element and seventh
weight and offset. Its first synthesis, with release 1.4's settings at 10 ns,
gives 41,374 standard cells (41,109 logic cells, 7,725 registers) and eight
macros, against 37,785 standard cells and seven macros for release 1.4's
netlist. The plan of about 41,300 cells is corrected to this count. On release
1.7's cell list it synthesizes to 43,715 standard cells (7,501 registers). The cell area of each unit is
read from the flat netlist by ``scripts/unit_area.py``, with each
combinational cell counted for the unit that its output reaches most:

===============  ==================  ==================  ======================================
Unit             Release 1.4 (um2)   Derivative (um2)    Change
===============  ==================  ==================  ======================================
time units       191,066 (7)         218,184 (8)         one unit of about 27,300 um2
lanes            38,692 (6)          45,322 (7)          one lane of about 6,500 um2
sample FIFO      28,276              32,989              85-bit words, eight deep
decoder          18,864              19,974              element 7, weight 6, offset 6
tree             5,891               6,474               a seventh input
capture          5,336               6,069               84-bit sample path, four bank words
curve and trace  6,296               7,232               read registers of the added ports
wrappers
fit              126,153             126,411
reciprocal       17,577              17,559
sequencer        5,070               5,041
total            446,657             488,679
===============  ==================  ==================  ======================================

The flag delay lines, reset synchronizers, frame gate and top-level logic take
the rest (3,436 um2 and 3,424 um2).

The table is the first synthesis, at the RTL freeze. The lane's index
register of the 10 ns closure (section Throughput and latency) replaces 42
registers of each lane with 10, so the netlist that is laid out has 41,294
standard cells (41,009 logic cells, 7,501 registers) and 485,466 um2 of cell
area.

Memories and tree
~~~~~~~~~~~~~~~~~

Unit u reads port u % 2 of curve copy u / 2, so time unit 7 reads port 1 of
copy 3, which the six-channel part leaves idle. Lane c reads port c % 2 of
trace bank c / 2. The fit writes all four curve copies through port 0, and
capture writes all four trace banks through port 0, four words for each
sample.

==============  =======================================  ======================================
Instance        Port 0                                   Port 1
==============  =======================================  ======================================
``u_curve3``    time unit 6 reads, the fit writes        time unit 7 reads
``u_trace3``    lane 6 reads, capture writes             unused, chip select inactive
==============  =======================================  ======================================

Trace bank 3 holds channel 6 in bits 11:0. Its upper field, bits 27:16, is
written as zero, as are bits 31:28 and 15:12 of every bank. Capture and
imaging never use a bank's port 0 at once, because a capture and a frame
never run together.

The tree sums seven 22-bit products: three pairs and lane 6's product alone
at its first level, then two, then one. These are the six-channel part's
three adder levels, in the same two cycles, and its widths grow by no bit,
since ceil(log2 7) = ceil(log2 6) = 3.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A frame sends one sum per cycle, seven pair updates per cycle, from its first
sum to its last with no stall. No stage is added, so the latency is the
six-channel part's 24 cycles from the frame's last command word to its first
sum, 22 from the issue register to the ``vox_`` ports, against the limit of
26. The reciprocal and voxel coordinates fan out to eight time units from the
same fanout registers.

Stage 15 of the lanes differs from section Per-voxel pipeline. Each lane
registers its 9-bit sample index and its range flag there, formed from the
time units' stage-14 registers and the lane's offset, in place of the two
times. The index sum and the range test take the cycle that held only the
wire to the lane in the six-channel part, and the wire from the lane to its
trace bank follows a register. With the times registered first, the sum and
1 to 2 mm of wire shared one cycle and missed 10 ns by 0.544 ns (run
rx7-signoff-1). The offset is read one cycle earlier than before, which the
frame rule of section Per-voxel pipeline allows, since no command changes it
while voxels are in flight. The results at the ports are those of the
six-channel pipeline cycle for cycle, and no stage is added. Stage 16 is the
macro's own address register, as before. The trace select is still the AND
of the flag line's ``valid_15`` and the lane's range flag.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The derivative's outline is an L with the seven-channel ADC capture
neighbour in a notch at the northeast corner, derived from its own netlist
with the six-channel part's rule, 46% of the free L area at the start:

    core L area = macro area with halos + cell area after scan / 0.46

The eight footprints with their 20 um halos cover 2.2279 mm2 and the cells
after scan 532,392 um2, so the L needs 3.3853 mm2. The notch is what that
leaves, not a fixed quarter. The width follows from the south row, four
trace banks in R90 standing 15 um apart for their read registers, in the
order 0, 1, 2, 3 from the west, and a 20 um east channel for bank 3's port-0
pins. The tree adds lanes 0 to 3 and lanes 4 to 6 in one cycle, so banks 0
and 1 and banks 2 and 3 stand side by side. The height
follows from the curve group, two by two in R0 in the northwest arm, with the
six-channel part's row spacing. The notch's west edge stays at 1,150 um, so
that the corner square keeps its width for the eighth time unit, and its
south edge is placed where the free L area gives 46%. A quarter notch on that
box would leave about 35%, outside the window of 44 to 48%.

``flow/floorplan.py``, patched by ``rx7/flow.patch``, derived it from the
netlist of release 1.6 (run rx7-close-3), and that outline is the chip's slot
for the derivative. The notch's south edge is therefore a setting of the
derivative (``notch_south_y``, 824.16 um), and a later netlist is placed in
the same outline. Release 1.7's netlist, with 530,526 um2 of cells after scan,
starts at 45.83%:

================================  ==========================================
Figure                            Value
================================  ==========================================
bounding box                      2585.66 um by 1936.64 um, 5.0075 mm2
notch                             1435.66 um by 1112.48 um, 31.9% of the box
core L area                       3.3856 mm2
free L area                       1.1577 mm2
starting utilization              45.83% (release 1.7), 45.99% (release 1.6)
================================  ==========================================

The arrangement follows the data flow as in the six-channel part: the curve
copies in the northwest arm, decoder and fit by the west pins, sequencer,
reciprocal and the eight time units between the curve group and the trace
row, the trace banks in the south row, capture and the FIFO under the notch's
south edge, and the adder tree by the ``vox_`` pins. ``core_clk``,
``core_rst_n``, the commands, status and scan ports are on the west edge and
the voxel sums on the south edge. The samples enter on the two notch edges,
channels 0 to 3 on the south one and 4 to 6 on the west one, with ``adc_clk``
and ``adc_rst_n`` at the notch's inner corner, in the derivative's own notch
pin order (``rx7/notch_pins.txt``). The power grid, read-data fences and
spare cells follow the six-channel part's rules, with 10 mW assumed for each
of the eight macros. Time units 5 and 7 read the north ports of the upper
curve copies, whose data comes down the channel east of the curve group, so
their registers are held to the corner square's top rows beside that
channel's foot, (600, 830) to (1147, 1000) um.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The derivative has both grades of section Clocks and modes, with the periods,
uncertainties, port budgets, crossing bounds, derates and corners of section
Timing constraints. It reads the same ``constraints/func.sdc`` and
``constraints/shift.sdc``, which name ports by group, from the mode variables
of ``signoff/saft_rx7.toml`` (80 MHz) and ``signoff/saft_rx7_100mhz.toml``
(100 MHz). One layout is built for the 100 MHz grade and judged in both.
