Moselle-SAFT interface
======================

The block is configured and driven over one 32-bit valid/ready command stream
on ``core_clk``. Samples arrive from the ADC capture neighbour on ``adc_clk``,
and voxel partial sums leave on ``core_clk``. This document gives everything
that can be seen at the ports, in enough detail to verify the block from it.
Arithmetic and internal structure are in the specification.

Ports
-----

=====================  ====  =====  ==========  ===========================================
Port                   Dir   Width  Clock       Function
=====================  ====  =====  ==========  ===========================================
``core_clk``           in    1                  engine clock, 80 MHz
``core_rst_n``         in    1      async       engine reset, active low
``adc_clk``            in    1                  sample clock, 40 MHz, asynchronous to
                                                ``core_clk``
``adc_rst_n``          in    1      async       sample-side reset, active low
``cmd_valid``          in    1      core_clk    command word valid
``cmd_data``           in    32     core_clk    command word
``cmd_ready``          out   1      core_clk    command word taken when high with
                                                ``cmd_valid``
``stat_busy``          out   1      core_clk    a command is executing
``stat_curve_valid``   out   1      core_clk    the delay curve holds an accepted fit
``stat_trace_valid``   out   1      core_clk    the trace banks hold a complete capture
``stat_fit_reject``    out   1      core_clk    the last fit was rejected
``stat_cmd_error``     out   1      core_clk    the last command was refused
``smp_valid``          in    1      adc_clk     sample word valid
``smp_first``          in    1      adc_clk     sample word is sample 0 of a shot
``smp_data``           in    72     adc_clk     six 12-bit signed samples, channel c in
                                                bits 12c+11 to 12c
``vox_valid``          out   1      core_clk    partial sum valid
``vox_first``          out   1      core_clk    first sum of a frame
``vox_last``           out   1      core_clk    last sum of a frame
``vox_data``           out   32     core_clk    voxel partial sum, signed
``scan_en``            in    1                  scan shift enable, low in function
``test_mode``          in    1                  test mode, low in function
``scan_in``            in    9      shift       scan chain inputs
``scan_out``           out   9      shift       scan chain outputs
=====================  ====  =====  ==========  ===========================================

Every output changes only on a rising edge of its clock. The ``vox_``
outputs hold their value for one cycle per sum and are low between frames.

Command stream
--------------

A word is taken at a rising edge of ``core_clk`` where ``cmd_valid`` and
``cmd_ready`` are both high. A command is one header word, possibly followed by
body words. The opcode is in bits 31 to 28 of the header. Bits that a format
does not use are ignored.

==  ===========  =====  ==============================================================
Op  Command      Words  Fields
==  ===========  =====  ==============================================================
1   ``ELEMENT``  1      element ``e`` in 26:24 (0 is the transmit element, 1 to 6 the
                        receive elements), position ``x_e`` in 11:0, signed LU
2   ``WEIGHT``   1      receive channel ``c`` in 26:24 (0 to 5), weight in 9:0,
                        unsigned
3   ``ZMIN``     1      minimum voxel depth ``z_min`` in 11:0, unsigned LU
4   ``OFFSET``   1      trace offset in 9:0, signed samples. With bit 27 low it is
                        written to every receive channel. With bit 27 high it is
                        written to receive channel ``c`` in 26:24 alone
5   ``CALCLR``   1      clears the calibration pairs
6   ``CALPAIR``  2      header: ``dx`` in 12:0, signed LU, ``dz`` in 24:13,
                        unsigned LU. Body: arrival time ``t`` in 12:0, unsigned
                        samples with 4 fraction bits
7   ``FIT``      1      fits the velocity model to the pairs and writes the curve
8   ``CAPTURE``  1      arms a capture of 512 sample words
9   ``FRAME``    3      header: ``x0`` in 11:0, signed LU, ``z0`` in 23:12, unsigned
                        LU. Body 1: ``nx`` in 12:0, ``nz`` in 28:16. Body 2:
                        ``x_step`` in 7:0, ``z_step`` in 15:8, unsigned LU
==  ===========  =====  ==============================================================

Any other opcode is refused. A command is refused, with no other effect, when:

* ``ELEMENT`` names element 7, or ``WEIGHT`` a channel above 5 (with
  ``N_RX`` = 5, element 6 and channel 5 are taken and have no register);
* ``OFFSET`` with bit 27 high names a channel above ``N_RX`` - 1 (so with
  ``N_RX`` = 5 an ``OFFSET`` to channel 5 is refused, although a ``WEIGHT`` to
  it is taken);
* ``ZMIN`` gives a value below 16;
* ``CALPAIR`` arrives when 64 pairs are already held;
* ``FIT`` arrives when fewer than three pairs are held;
* ``FRAME`` has ``nx`` or ``nz`` equal to 0 or above 4096, or ``z0`` below
  ``z_min``, or a last depth ``z0 + (nz - 1) * z_step`` above 4095, or a last
  position ``x0 + (nx - 1) * x_step`` above 2047, or finds
  ``stat_curve_valid`` or ``stat_trace_valid`` low in the cycle after its last
  word is taken.

A command with body words takes all of them and is refused after the last.
A refused frame issues no sum.

The pair count that decides a ``FIT`` is the one that the edge taking its
header sees, after every earlier command has taken effect. A ``FIT`` in the
first cycle after a ``CALCLR``, or as the first command after a core reset, is
therefore refused. A ``FIT`` after the third ``CALPAIR`` runs, because
``CALPAIR`` holds ``cmd_ready`` low until its pair is counted. A refused
``FIT`` starts no fit and leaves the curve, ``stat_curve_valid`` and
``stat_fit_reject`` as they were. With three pairs or more a ``FIT`` runs,
and can still be rejected as described below.

Release 1.4 and earlier ran a ``FIT`` taken with fewer than three pairs. The
fit was rejected at its first step, so ``stat_fit_reject`` was cleared when
the header was taken and set again when the fit ended, and ``stat_cmd_error``
stayed low.

Configuration registers
-----------------------

=================  =====  ===========  ========================================
Register           Width  Reset value  Written by
=================  =====  ===========  ========================================
``x_e[0..6]``      12     0            ``ELEMENT``
``weight[0..5]``   10     0            ``WEIGHT``
``z_min``          12     16           ``ZMIN``
``offset[0..5]``   10     0            ``OFFSET``, every channel with bit 27
                                       low, channel ``c`` with bit 27 high
pair count         7      0            ``CALPAIR`` (+1), ``CALCLR`` (0)
=================  =====  ===========  ========================================

A fit uses the pairs given since the last ``CALCLR`` or reset. The pairs are
kept after a fit, so further pairs can be added and the fit repeated.

Each receive channel has its own trace offset. Release 1.0 had one offset for
all channels and ignored bit 27 of ``OFFSET``, so software that leaves bit 27
low sees no change. As with the other configuration commands, an ``OFFSET``
takes effect in the cycle after its word is taken, and a frame holds
``cmd_ready`` low until its last sum has left, so no offset changes while a
frame's voxels are in flight.

Flow control
------------

``cmd_ready`` is high exactly when no command is executing, from the third
rising edge of ``core_clk`` after ``core_rst_n`` rises until the second edge
after it falls. Configuration commands (``ELEMENT``, ``WEIGHT``,
``ZMIN``, ``OFFSET``, ``CALCLR``) execute in the cycle after their word is
taken, so they can be sent back to back. The other commands hold ``cmd_ready``
low from the cycle after their last word is taken until they end:

=============  ==============================================================
Command        Ends
=============  ==============================================================
``CALPAIR``    when the pair has been added, within 24 cycles
``FIT``        when the curve has been written, or when the fit is rejected,
               within 6,088 cycles of the edge at which ``FIT`` was taken
``CAPTURE``    one cycle after the 512th word is written, or when the capture
               times out (``cmd_ready`` is high 16,385 cycles after the edge at
               which ``CAPTURE`` was taken), or when an ``adc_rst_n`` aborts it
               (``cmd_ready`` is high from the fourth rising edge of
               ``core_clk`` after ``adc_rst_n`` falls)
``FRAME``      in the cycle after its ``vox_last`` sum has left. When
               ``vox_last`` is high in cycle T, ``cmd_ready`` is high in cycle
               T + 1
refused        ``cmd_ready`` is low for the one cycle after the last word
=============  ==============================================================

Body words are taken while ``cmd_ready`` is high, with any gap between them.

Status
------

``stat_busy`` is high while a command holds ``cmd_ready`` low. A core reset
clears it at the third rising edge of ``core_clk`` after ``core_rst_n``
falls.

``stat_cmd_error`` is high from the cycle in which ``cmd_ready`` is high again
after a refused command until the next header word is taken.

``stat_fit_reject`` is high from the end of a rejected fit until the next
``FIT`` header that is not refused is taken.

``stat_curve_valid`` is low after a core reset. An accepted fit clears it while
it writes the curve and sets it when it ends. A rejected fit leaves it, and the
curve, as they were.

``stat_trace_valid`` is low after either reset. ``CAPTURE`` clears it when it
is taken, and the capture sets it one cycle after its 512th word is written,
together with ``cmd_ready``.

Calibration and fit
-------------------

Each ``CALPAIR`` gives one transmission path of horizontal extent ``dx``,
vertical extent ``dz`` and first-arrival time ``t``. ``FIT`` finds the tilted
elliptical model ``t^2 = A dx^2 + 2 C dx dz + B dz^2`` by least squares and
rejects it, leaving the previous curve in use, when any of these holds:

* fewer than three pairs are held;
* a pivot of the elimination is below 2^-12 of its own diagonal entry;
* a coefficient does not fit its fixed-point range (``|A|``, ``|B|``, ``|C|`` at least
  1024), or the model is not positive definite (A > 0, B > 0, AB > C^2);
* ``D^2(tau) = A tau^2 + 2 C tau + B`` lies outside [1/256, 256] at
  ``tau = -2``, at ``tau = 2``, or at its vertex ``tau = -C/A`` where that lies
  strictly between -2 and 2.

So an accepted curve ``D(tau)``, the one-way delay in samples per LU of depth
along a ray of tangent ``tau``, lies between ``D_min = 1/16`` and
``D_max = 16`` everywhere on [-2, 2]. The exact arithmetic, which decides cases
at the bounds, is given in the specification.

Capture
-------

A sample word is taken at a rising edge of ``adc_clk`` where ``smp_valid`` is
high. After ``CAPTURE`` is taken, the first word with ``smp_first`` high is
stored as sample 0, and the next 511 words as samples 1 to 511. A later
``smp_first`` inside the capture is stored as an ordinary sample. Words are
discarded while no capture is armed.

A capture times out, ending with ``stat_trace_valid`` low, when its 512th word
has not been stored 16,384 ``core_clk`` cycles after ``CAPTURE`` was taken.
This covers both a missing ``smp_first`` and a stream that stops part way.
A word is stored at most one ``adc_clk`` and six ``core_clk`` cycles after the
``adc_clk`` edge that takes it.

A ``CAPTURE`` taken at the first or second rising edge of ``core_clk`` after
``adc_rst_n`` falls is aborted by it. One taken later, while ``adc_rst_n`` is
low or while its release is still crossing to ``core_clk``, is armed and
completes once samples flow.

Imaging
-------

A frame walks a grid of ``nx`` by ``nz`` voxels with x outer and depth inner.
Voxel (i, k) has ``x = x0 + i * x_step`` and ``z = z0 + k * z_step``. One sum
leaves per cycle with no gap, ``vox_first`` with the first and ``vox_last``
with the last (both on the one sum of a 1 by 1 frame). The first sum leaves 24
cycles after the frame's last word is taken. Every sum is

    ``vox_data = sum over c of weight[c] * s_c(n_c)``

where ``s_c(n)`` is channel c's captured sample n, and ``n_c`` is the sample
index of the pair formed by the transmit element and receive element c + 1,
moved by ``offset[c]``.
A pair whose index lies outside 0 to 511, or whose ray tangent lies outside
[-2, 2) at either element, contributes 0. The index is computed exactly as the
specification's per-voxel arithmetic gives.

Where requests meet
-------------------

==========================================  =========================================
Case                                        Outcome
==========================================  =========================================
command during a frame, fit, pair or        ``cmd_ready`` is low until it ends, so
capture                                     commands execute one at a time in
                                            arrival order
``FRAME`` during a capture                  waits, as above, and then finds
                                            ``stat_trace_valid`` set or not
capture writes and lane reads on a trace    never overlap, because a capture and
bank's port 0                               a frame never run together
fit writes and time-unit reads on a curve   never overlap, because a fit and a
copy's port 0                               frame never run together
port 1 of curve copy 3                      unused, chip select inactive
``smp_first`` within 8 ``adc_clk`` cycles   either starts the capture or is
before ``CAPTURE`` is taken                 discarded (the order is free)
sample words in the first 8 ``adc_clk``     discarded until the sample input
cycles after a reset pin rises              is enabled, and every later word
                                            taken
``adc_rst_n`` during a capture              the capture ends with
                                            ``stat_trace_valid`` low
``adc_rst_n`` during a frame or fit         no effect on the frame or fit, and
                                            ``stat_trace_valid`` is cleared
``core_rst_n`` at any time                  everything in the block is cleared, as
                                            below
==========================================  =========================================

Resets
------

``core_rst_n`` is synchronised on ``core_clk`` for both assertion and release.
The synchronised reset is high from the second rising edge of ``core_clk``
after ``core_rst_n`` falls, and ``cmd_ready`` is low from that edge. Every
register clears at the third edge, at which no word is taken. In the cycle
between the second and third edges the status flags and the ``vox_`` outputs
run on, and a sum that leaves in that cycle is whole and correct. The
synchronised reset is low from the second edge after ``core_rst_n`` rises, so
``cmd_ready`` is first high after the third. ``core_clk`` must run during the
reset. A core reset clears every register above, the curve-valid and
trace-valid flags, the sample FIFO and any frame, fit or capture in flight.
A frame cut short ends without ``vox_last``, and the ``vox_`` outputs are low
from the third edge. The compounding block resynchronises on the next
``vox_first``.

``adc_rst_n`` clears the sample input stage asynchronously and reaches
``core_clk`` through two synchroniser stages. The capture and the read side of
the sample FIFO are reset at the third rising edge of ``core_clk`` after
``adc_rst_n`` falls. ``stat_trace_valid`` falls, and ``cmd_ready`` rises after
an aborted capture, at the fourth rising edge of ``core_clk`` after
``adc_rst_n`` falls, three to four cycles after it. The configuration, the
curve and the trace banks keep their content. Samples are discarded while
either reset is asserted.

Each reset must be held low for at least 8 ``core_clk`` cycles (100 ns, 4
``adc_clk`` cycles). The two resets may overlap in any way.

Test mode
---------

In function ``scan_en`` and ``test_mode`` are low. With both high, both clocks
at 40 ns shift the nine scan chains from ``scan_in`` to ``scan_out``. Chain 0
holds the ``adc_clk`` flops and chains 1 to 8 the ``core_clk`` flops. In
``test_mode`` every SRAM chip select is inactive and the asynchronous resets of
the sample input stage come straight from ``adc_rst_n``.

Seven-channel derivative
------------------------

Release 1.6 is a derivative of the block for a seven-element receive array
(``N_RX`` = 7). Everything above holds for it, with the differences in the
table below. Its ports keep their names, clocks, budgets and the reset rules,
and its sums leave 24 cycles after the frame's last word is taken, as above.

============================  ====================================  ====================================
Item                          Six-channel part                      Seven-channel derivative
============================  ====================================  ====================================
``smp_data``                  72 bits, channels 0 to 5              84 bits, channels 0 to 6,
                                                                    channel c in bits 12c+11 to 12c
``ELEMENT`` element           0 to 6 taken, 7 refused               0 to 7 taken (1 to 7 are the
                                                                    receive elements)
``WEIGHT`` channel            0 to 5 taken, 6 and 7 refused         0 to 6 taken, 7 refused
``OFFSET`` channel            0 to 5 taken, 6 and 7 refused         0 to 6 taken, 7 refused
(bit 27 high)
``OFFSET`` with bit 27 low    written to channels 0 to 5            written to channels 0 to 6
registers                     ``x_e[0..6]``, ``weight[0..5]``,      ``x_e[0..7]``, ``weight[0..6]``,
                              ``offset[0..5]``                      ``offset[0..6]``
``vox_data``                  sum over channels 0 to 5              sum over channels 0 to 6
============================  ====================================  ====================================

In the derivative every per-channel bound follows ``N_RX``. A ``WEIGHT``, or
an ``OFFSET`` with bit 27 high, is refused when its channel is ``N_RX`` or
above, and an ``ELEMENT`` when its element is above ``N_RX``. A refused
command holds ``cmd_ready`` low for exactly the one cycle after its last word
is taken, as the flow-control table above gives, and ``stat_cmd_error`` is
then high.

The derivative's capture stores channel 6 in a fourth trace bank, and time
unit 7 reads port 1 of curve copy 3, which the six-channel part leaves idle.
Capture writes and lane reads still share each bank's port 0 and never
overlap, because a capture and a frame never run together. Port 1 of trace
bank 3 is unused, with its chip select inactive.
