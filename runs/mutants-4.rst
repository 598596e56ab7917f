mutants-4: the derivative's seed-2 survivors, with a test or a reason for each
==============================================================================

Sign-off's second mutant draw was repeated on the derivative at commit
b1ac9b6, after ``make rx7-sources``, with ``signoff run
signoff/saft_rx7.toml --only mutants --seed 2 -j 4``. It gave the result of
the release notes: 27 of 30 mutants caught over all modules and 16 of 20 in
control logic (bars 26 and 14), with seven survivors::

    note: survivor 13 (all): rtl/sample_fifo.sv:48: u_fifo.rd_gray_seen[1] stuck at 1 in
      'wr_gray == {~rd_gray_seen[3:2], rd_gray_seen[1:0]}', in the logic of u_fifo.full
    note: survivor 15 (all): rtl/fit_sqrt.sv:25: u_fit.u_table.u_sqrt.root[6] stuck at 0 in
      'end else if (step) begin', in the logic of u_fit.u_table.u_sqrt.root ($mux, pin A, bit 6 of 19)
    note: survivor 24 (all): rtl/fit_sums.sv:36: u_core_reset_sync.stage2 stuck at 1 as the
      condition of 'phase <= 4'd0;', in the logic of u_fit.u_datapath.u_sums.phase
    note: survivor 91 (control): rtl/time_unit.sv:22: u_fit.u_datapath.u_sums.reset stuck at 1 in
      'active | reset', in the logic of u_time[6].u_unit.u_clock_gate.enable
    note: survivor 93 (control): rtl/fit_unit.sv:209: u_fit.op_convert stuck at 1 in
      'if (op_convert) begin', in the logic of u_fit.u_datapath.write
    note: survivor 102 (control): rtl/fit_datapath.sv:103: u_fit.u_datapath.multiply stuck at 1 as
      the condition of 'if (multiply_float) begin', in the logic of u_fit.u_datapath.left
    note: survivor 107 (control): rtl/fit_unit.sv:257: '!fix_overflow' stuck at 1 in
      'step == 6'd3 && !fix_overflow', in the logic of u_fit.u_datapath.fixed_from_adder

The release notes left 15, 93 and 102 as the three fit internals that were
not analysed, and 107 as the fit's conversion overflow. All seven were
analysed from the RTL below. Only 24 changes anything that a test at the
ports can see, and only from an unknown start, so it is caught by the
derivative's four-state simulation. The other six change state that no
result reads under the interface's clocks and resets. Each of them is held to
that by a simulation probe that stops where a result would read the changed
state, and 15 and 102 also by a proof on their own module. No RTL, case file
or sign-off bench changed.

=========  ===========================================  ===============================================
Mutant     Answer                                       Check
=========  ===========================================  ===============================================
13         unreachable: at most 3 words are held as     ``make rx7-fifo-probe``
           the write side sees them, and the flag
           needs 5 or 7
15         unreachable: the held root is replaced       ``make rx7-mutant-proofs`` (proved, 1 s) and
           before any step or curve word reads it       ``make rx7-fit-probe``
24         caught by the four-state simulation: the     ``make rx7-mutant24-xcheck``
           fit never ends
91         unreachable: unit 6 is a pipeline that a     ``make rx7-fit-probe`` (an open copy of unit 6
           frame refills before any result leaves it    beside the design's)
93         unreachable: the extra writes hit entry 0    ``make rx7-fit-probe``
           after its last read in a fit
102        unreachable: the extra loads repeat the      ``make rx7-mutant-proofs`` (proved, 23 s) and
           operand of the multiply or precede the       ``make rx7-fit-probe``
           next multiply
107        unreachable: a rejected fit's coefficient    ``make rx7-fit-probe``
           is written again before it is read
=========  ===========================================  ===============================================

The four checks are steps of the derivative's ``make signoff`` (``rx7/mutants.mk``).

The draw was repeated at commit b40f96b, on the RTL with the lanes' index
register of commit 864ba89, with the same command. It gave the same seven
survivors with the same numbers, 27 of 30 and 16 of 20. The mutant-91 probe
compared the open unit 6 with lane 5's ``t_rx_15``, which that RTL no longer
has, so it failed to elaborate there. It now compares it with the design's
unit 6 output registered at the same edges, and its 15 runs pass.

Cause and reasoning
-------------------

**13.** With bit 1 of the synchronised read pointer held at 1, the full test
matches where the write side sees 5 or 7 words held and that bit is 0. The
read side pops a word in every ``core_clk`` cycle in which one is present, so
at the 2:1 ratio the write side sees a word read within three ``adc_clk``
edges of its write, and never holds more than 3. Either reset clears the write side at once and the read
side two ``core_clk`` edges later, and the write side pushes only after the
read side's active flag has crossed back, so no order of resets lets the
write side run ahead of a read side held in reset. The probe runs the FIFO
alone, pushing at every ``adc_clk`` edge, over 96 runs: both grades' ratio at
every phase in steps of 0.5 ns and where the two clocks' edges meet, and
``adc_clk`` 0.04% fast and slow for 20,000 cycles, which sweeps every phase. Its control, ``adc_clk`` at 8 ns
against ``core_clk`` at 12.5 ns, fills the FIFO::

    rx7-fifo-probe: 96 runs, at most 3 words held, 0 cycles with a full flag; control 159 cycles
      with the mutant flag alone

**15.** The pin is the root's hold arm, taken while neither ``load`` nor
``step`` is high. The root holds only in the cycle after the 257th point,
where the table ends, and while the table is idle. A new table loads the root
at point 0 before its first step, copies the held value into ``previous`` at
point 0, replaces it at point 1 and writes its first word at point 2. The
proof (``tests/formal/mutant15_check.sv``, PDR, all inputs of ``fit_table``
free after a reset) marks the root when it holds with bit 6 set and follows
the mark into ``previous``. No step and no curve word reads a marked value.
Its control, which marks every load, fails.

**24.** The phase names the sum at the head of the ring, and every access
uses it: the pair's products are started for the sum that will be at the head
(``product_sum``) and ``CONVERT`` waits for ``sum_phase == field_a``. A phase
that keeps its old value across a reset relabels the ring consistently, and
the reset's clear zeroes all nine sums. A two-state start gives the phase a
value from 0 to 15, which reaches the range 0 to 8 within seven edges, and
the fit's gate is open through the reset, which lasts at least eight cycles.
So no two-state bench sees the mutant, whether it starts from zeros, from
ones as sign-off's mutant runs do, or from a random state. From an unknown
start the phase stays unknown, ``CONVERT`` never matches and the fit does not
end::

    rx7-mutant24-xcheck: mutant 24 caught, XCHECK FAIL: FIT did not end within 20000 cycles at
      252744.950 ns (core_clk cycle 20220)

The design passes the same run (step ``xcheck``).

**91.** Unit 6's gate stays open between frames. Every register of the unit is
loaded from the stage before it or from the frame's inputs, so while the
design's stages hold, the mutant's move on. A voxel enters stage 6 only in a
frame, and leaves stage 14 eight edges later with the gate open in both, so
its delay and range flag are the design's. The unit's curve read (port 0 of
copy 3) is selected only with ``valid_8``. The probe runs an open copy of
unit 6 beside the design's on the same inputs. The two differed in 43,687
cycles over the 15 runs (in the frames, core_reset and gates runs), and never
in a cycle where lane 5 takes the delay or unit 6 reads the curve.

**93.** The write of ``CONVERT`` reaches every operation that sets no write
of its own. Of those, ``PIVOT`` and ``FIX`` reach step 2 a fixed number of
edges after their operand loads, at a register phase that never equals their
destination field, and ``COUNT``, ``TEST``, ``TABULATE`` and ``ACCEPT`` never
reach step 2. So only ``IMUL`` and ``IMULSUB`` (program words 34 and 35) write,
into entry 0 (``M11``, also ``d1``), in a step 2 where the register phase is 0.
No later word of the fit reads a floating-point register, and the next fit
writes entry 0 at word 1 (``CONVERT M11``) before it reads it at word 10. The
probe counted 215 such writes over the 15 runs, none read.

**102.** The left multiplier operand takes ``a``'s mantissa in every
``MULSUB`` cycle, not only at step 2. A product is taken three edges after its
multiply, from that multiply's operands, and ``a`` changes only at steps 0
and 7, so the operand at step 3 is that of step 2. Every other product
follows a multiply of its own, which loads the operand again. The proof
(``tests/formal/fit_survivors_check.sv``, task ``mutant102``, PDR on
``fit_unit`` with every input free) marks the operand in every ``MULSUB``
cycle without a multiply, and no product is taken from a marked operand. Its
control, which marks every multiply, fails. The probe counted 50,001 loads
that changed the operand, none taken.

**107.** Without the guard, ``FIX`` stores the overflowing coefficient in the
step that rejects the fit. A rejected fit writes no curve. ``TEST``, ``IMUL``
and ``TABULATE`` read the coefficients only after words 29 to 31 of a later
fit have written all three, and a ``CALPAIR`` writes all four fixed-point
registers first. The probe counted 6 such stores (in the fit run), none read.

Before and after
----------------

=====================  ===========  ===========  =====================================
Draw                   All modules  Control      Survivors
=====================  ===========  ===========  =====================================
seed 2, before         27 of 30     16 of 20     13, 15, 24, 91, 93, 102, 107
seed 2, after          27 of 30     16 of 20     the same seven
default, after         29 of 30     20 of 20     20 (release 1.5's, run mutants-3)
=====================  ===========  ===========  =====================================

The draw after was run on commit 339275d with ``-j 2`` (475 s), and the
default draw there too (256 s). The figures are unchanged, as they must be:
the sign-off benches and cases did not change, and sign-off's draw runs the
two-state benches only, so the four-state catch of 24 is not counted in it.
The default draw's figure before these changes is the release notes'.

Not checked
-----------

* The FIFO was not proved. A property check of ``sample_fifo`` with both
  clocks free and the ratio assumed had no answer after 15 minutes, for the
  exact ratio and for the drifting one alike, and was stopped. The probe is a
  simulation of the specified clocks, not a proof for every clock.
* 93 and 107 rest on the reading above and the probe. Their proofs
  (tasks ``mutant93`` and ``mutant107`` of ``tests/formal/fit_survivors.sby``,
  with a lemma that ties the instruction register to the word at ``pc``) were
  undecided after 7 minutes each and are not steps.
* 91 is argued from the unit's structure, and the probe compares one copy of
  the unit on the bench's inputs. No proof covers it.
* The probes read the derivative's RTL in simulation. No mutated netlist was
  simulated.
