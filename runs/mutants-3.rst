mutants-3: mutant 20 shown to be masked by the coefficient range test
=====================================================================

Mutant 20 of the default draw sets bit 2 of the adder's clamp for a negative
exponent difference (``rtl/fit_adder.sv:31``), so that such a difference
shifts the smaller mantissa by 4 instead of 0. The reading of mutants-2 was
checked again on the RTL of commit 4fde334, the arm was driven by a fit in
simulation, and the masking was proved on ``fit_unit`` with the property
checker (``make mutant20-proof``). No case file can catch the mutant, so the
bench and its case files were not changed.

Where the arm is reached
------------------------

The clamp differs only when the selected difference is negative and the
smaller mantissa is nonzero. Without ``fix`` the operand with the larger key
is taken as the larger one. For two nonzero operands the key orders by
exponent first, so the difference cannot be negative, and a negative
difference therefore needs a zero mantissa in the smaller operand, which
aligns to zero with either shift. This covers every ``MULSUB``, the only
operation that loads ``raw`` from the adder.

With ``fix`` the larger operand is always ``b``, loaded with ``{0, 25, 0}``
in step 0 of ``FIX``. The difference is ``25 - e`` for the exponent ``e`` of
``a``, so the arm is taken when ``e`` is 26 or more with a nonzero mantissa.
The sum is read in step 3, where ``fixed_from_adder`` is gated by
``!fix_overflow`` and ``fix_overflow`` is set for every nonzero mantissa
with ``e`` above 17. Such a fit is rejected for the coefficient range in the
same cycle, and ``fixed`` keeps its old value. At the ports the fit ends with
``stat_fit_reject`` set and the curve unchanged, exactly as in the design.
In the mutated netlist the sum (``_1657_``) is read only by the ``fixed``
write and the ``raw`` select, as in the RTL.

The arm is reachable. The pair set ``(1, 4, 5145)``, ``(0, 1, 6801)``,
``(-1, 4, 4435)`` gives ``A`` an exponent of 29 in the model, and
``(-30, 1, 6302)``, ``(54, 0, 7834)``, ``(-29, 1, 5297)`` gives ``B`` an
exponent of 28. A scratch case with these two fits was played on the sign-off
bench build of the mutated netlist, with a probe that counts the cycles in
which the arm is taken with a nonzero mantissa. With mutant 20 on,
``aligned`` became ``0x02abc5c63`` where the design has ``0x2abc5c630``, and
both runs ended with the same reject. The lines of the mutant's run were::

    BENCH PASS
    ARM count 20

None of the generated case sets fixes a coefficient with an exponent of 26 or
more, so the bench never takes the arm.

Proof
-----

The harness ``tests/formal/mutant20_check.sv`` instantiates ``fit_unit``
from the RTL and beside it a shadow of the mutant's clamp, with its own
``shift_1`` and ``aligned`` fed from the design's stage-1 signals. It asserts
that the mutant's 35-bit sum equals the design's wherever ``raw_from_adder``
is high, and that its low 27 bits are equal wherever ``fixed_from_adder`` is
high. The conditions were:

* the clock gate is replaced by the plain clock
  (``tests/formal/clock_gate_open.sv``), which admits every run of the gated
  unit because all of its registers are on ``gated_clk``
* every input of ``fit_unit`` is free in every cycle, ``scan_en`` included
* the unit's reset is high in the first cycle, and every register starts
  from an arbitrary value, the microcode's instruction register and the
  register file included
* the microcode's case table is mapped to logic before the proof, because as
  a ROM its contents are free state in the induction step

Three lemmas on the sequencer were asserted with the property: in ``RUN``
the instruction register holds exactly one operation, ``FIX`` never passes
step 3, and ``b`` holds ``{0, 25, 0}`` in steps 1 to 3 of ``FIX``.

==================================================  ========================================
Check                                               Result
==================================================  ========================================
property and lemmas, k-induction, depth 6           proved, 2 s
property and lemmas, k-induction, depth 14          proved, 2 s
property and lemmas, PDR (``make mutant20-proof``)  proved, 10 s
property alone, PDR                                 proved, 53 s
property alone, k-induction, depth 6                undecided, the step fails without lemmas
control, step 3 of ``FIX`` without the guard        undecided, the induction step fails,
(``make mutant20-proof-test``)                      with ``e`` = 1049 and ``fix_overflow``
                                                    high; the base case passes
control, shadow clamp also off on the positive arm  undecided, the induction step fails
==================================================  ========================================

Only the two rows that name a target are kept in the project
(``tests/formal/mutant20.sby``); the others were run on copies of the same
harness while the lemmas were found. ``make ci`` runs both targets.

The report of ``make mutant20-proof`` ends in::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)

Both controls fail only in the induction step, so they show that the
property is not met trivially, not that their failures are reachable from
reset. A search for a reachable failure of the first control with PDR had
found none after some two minutes and was stopped. The
reachable case is the simulated one above.

The proved property says that the mutant's sum equals the design's whenever
the sum is stored. The step from there to the ports was argued and not
checked by a tool. The mutant changes only ``shift_1`` and ``aligned``, and
through them the sum, which is read by nothing else. By induction on the
cycles of ``gated_clk``, every other register of the mutant then holds the
design's value, and no output depends on ``shift_1``, ``aligned`` or the
sum.

Not checked
-----------

* A miter of two whole fit units, the design against the mutant, with
  equal start states and all their registers but ``shift_1`` and ``aligned``
  asserted equal, was undecided. k-induction had no answer after 28 minutes
  and PDR none after 20 minutes, both stopped.
* The cycles before the unit's first reset were not covered. No case file
  acts on them, because the bench holds ``core_rst_n`` low for its first ten
  cycles whatever the case file holds.
* The proof was run on the RTL, not on the mutated netlist. The mutated
  constant was matched by reading (``{3'h0, _1009_, 2'h0}`` on the
  ``difference < 0`` arm).
* The simulation of the scratch case that takes the arm is not kept in the
  project, since its fits would not kill the mutant.
* No case file changed. Sign-off's mutant check gave 29 of 30 and 20 of 20
  on release 1.2's RTL in run signoff-9, as in run signoff-8, with mutant 20
  the survivor.
