proof-1: the time unit against the former one
=============================================

Commit 78d1f06 (run rtl-1) builds the time unit's tangent product
(``difference`` times ``r_6``, 13 by 26 bits) and depth product (``z_12``
times ``delay_12``, 12 by 19 bits) as radix-4 rows reduced to two carry-save
rows, which the stage 7 and stage 13 registers now hold. Those registers
carry other values than before, so the unit was compared with the former one
over 2 million random cycles only. ``make time-unit-proof`` now checks it in
parts with the model checker, against ``tests/formal/time_unit_former.sv``,
the former unit as ``make time-unit-former`` writes it from the commit before
78d1f06. The clock gate is an open model in every part. Both units gate the
same registers with the same enable, so each run of the gated units is a run
of the open ones on the edges that the gate passes.

Parts
-----

==================  ============================================================  ===========
Part                What is proved                                                Result
==================  ============================================================  ===========
``rows``            each tangent and depth row is its radix-4 digit's multiple    PASS, 75 s
                    of the wide operand, offset by 2^27 (2^20) less the digit's
                    sign, the last row holds the signs less 5461 times 2^27
                    (2^20), and the digits sum back to the narrow operand
``reduce_depth``    the depth sum and carry add to the sum of the eight rows,     PASS, 30 s
                    modulo 2^39, with the rows cut free
``reduce_tangent``  the same for the tangent rows                                 PASS, 521 s
``finish``          one edge later the new ``tangent`` is bits 38 to 16 of sum    PASS, 1 s
                    plus carry, and two edges later ``t_out`` is bits 29 to 10
                    of the depth sum plus carry
``former``          the former ``tangent`` and ``t_out`` are the same bits of     PASS, 2 s
                    its low product plus its high product shifted by 7 (6)
``window``          from any state, the stage 6 operands are equal after one      PASS, 2 s
                    edge, and with equal tangents the stage 8 registers,
                    ``curve_addr`` and ``curve_select`` are equal one edge later
stages 9 to 12      the source text from stage 9 to stage 12 is the former        46 lines
                    unit's, line for line                                         equal
==================  ============================================================  ===========

The parts run as bounded model checks with one SMT solver, at most four at a
time, each with its own time budget (1,200 s for ``reduce_tangent``, 120 to
300 s for the others). ``make time-unit-proof`` passes only when every part
reports PASS and the text is equal. It took 7 min 27 s at commit time, with
the times in the table.

Argued, not checked by a solver
-------------------------------

These steps join the parts. Each is short, and none was checked by a
solver.

* The rows sum to the product. With digits d_k, signs n_k and wide operand r,
  the rows add to the sum over k of (2^27 - n_k + d_k r) 4^k, plus the sum of
  n_k 4^k, less 5461 times 2^27. Since the sum of 4^k over the seven rows is
  5461, this is r times the sum of d_k 4^k, which ``rows`` shows to be the
  narrow operand. The depth rows are the same with 2^20.
* The former split is the product. ``difference`` is its low 7 bits plus 2^7
  times its signed high 6 bits, and ``z_12`` its low 6 bits plus 2^6 times its
  high 6 bits, so the former low product plus the shifted high product is the
  whole product.
* The width. The tangent product is below 2^38 in magnitude (13-bit signed
  by 26-bit unsigned), so bits 38 and 39 agree and the new unit's 23 bits,
  sign-extended, equal the former unit's 24.
* Stages 9 to 12 read only the stage 8 registers, ``curve_data`` and their own
  registers, and the lines of stages 13 and 14 that carry ``ok`` to ``t_ok``
  are the same in both units. Equal stage 8 registers therefore give equal
  ``z_12``, ``delay_12`` and ``t_ok`` later, and the depth parts then give
  equal ``t_out``.
* Every part starts from any state of both units, so it holds from every later
  cycle as well. Both units' outputs are equal from the ninth gated edge on.

The reduction parts free only the row bits that logic drives. The row bits
that are constant in the RTL stay constant there, which is what the real rows
have.

Bad inputs
----------

``make time-unit-proof-test`` runs three, in 3 s. A copy of the new unit with
bit 20 of the last tangent row inverted fails ``rows``::

    Assert failed in time_unit_miter: time_unit_miter.sv:144.5-144.83
    DONE (FAIL, rc=2)

a copy whose stage 8 add leaves out the top carry of ``tangent_high_7``
fails ``finish`` on its tangent assertion::

    Assert failed in time_unit_miter: time_unit_miter.sv:174.7-174.70
    DONE (FAIL, rc=2)

and a copy whose ``ok_10`` takes ``ok_8`` fails the text comparison::

    time-unit-stages: stages 9 to 12 differ from the former unit

No bad input was tried against ``reduce_depth``, ``reduce_tangent``,
``former`` or ``window``.

What stays open
---------------

The proof rests on the hand steps above. A window over the stages 9 to 12
from two copies of that logic, with equal stage 8 registers assumed, was
tried and did not end within 600 s with either of two engines, because the
solver must show the two copies of the stage 11 product equal. The text
comparison stands in for it. An equivalence flow that matches the two units'
signals by name proved 225 of 262 matched signals at once in a trial, but
reported one group proved whose inputs it had been told to leave unmatched,
so it is not used.

==================================  ==========================  ======================
Check of the new time unit          Before                      After
==================================  ==========================  ======================
against the former unit             2 million random cycles     solver parts, text
                                                                comparison and the
                                                                hand steps above
sign-off's RTL check                netlist against the new     the same
                                    RTL
==================================  ==========================  ======================
