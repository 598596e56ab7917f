mutants-2: the two survivors of the default draw
================================================

The default draw of sign-off's mutant check leaves two survivors on the frozen
RTL of commit 7e82d1e, both in the fit. Each was read back from the last whole
sign-off run (``mutants.csv`` and the mutated netlist ``mutated.v``), traced
through the RTL against the interface and the specification, and then given to
the equivalence checker against the design. By that reading neither changes
an output that a frame can see, so no directed test can kill it, but neither
could be proved equal either, so both stay listed as weaknesses. The bench
was not changed.

What the mutants change
-----------------------

====  =======================  ===================================================
No.   Place                    Change
====  =======================  ===================================================
13    ``rtl/saft.sv:354``      port-0 select of curve copy 3 becomes
                               ``fit_busy ? ~curve_write : curve_select[6]``
20    ``rtl/fit_adder.sv:31``  the adder's shift clamp for a negative exponent
                               difference becomes 4 instead of 0
====  =======================  ===================================================

In ``mutated.v`` mutant 20 is the term ``1'h0 ^ on[20]`` in bit 2 of the
constant ``{3'h0, _, 2'h0}`` on the ``difference < 0`` arm, so it is the
clamp to 0, not the clamp to 63, that moves.

Mutant 13 writes copy 3 in every cycle of ``fit_busy`` in which
``curve_write`` is low, at the table's held address with its held word, and
skips the strobe cycle itself. Within a fit the held pair is the word just
strobed, so every word reaches copy 3 one cycle after its strobe, the last one
(word 255) included, because ``fit_busy`` stays high through the tabulate
step's advance and the accept. Outside the table the held pair is word 255 of
the last table, which copy 3 already holds. Before the first accepted fit after
a core reset the held pair is stale, but ``FRAME`` is refused until
``stat_curve_valid`` is set, and only an accepted fit sets it, after writing
all 256 words. Fits, pairs and frames never overlap (``cmd_ready``), and port 1
of copy 3 is idle, so no read sees a stale word.

Mutant 20 differs only when the shift would be negative. Without ``fix`` the
larger key is taken, and a negative shift then needs a zero mantissa in the
smaller operand, which aligns to zero either way. With ``fix`` the larger
operand is ``b = 2^25`` with a zero mantissa, so a negative shift needs an
exponent of ``a`` above 25. That sets ``fix_overflow``, which rejects the fit
in step 3 and keeps ``total`` out of ``fixed``. ``raw_from_adder`` is used only
by ``MULSUB``, where ``fix`` is low.

Proof attempts
--------------

``tools/mutant_equiv.mk`` (``make mutant-equiv MUTANT=N
MUTANT_RECORD=.../mutants.csv``) writes the mutated copy with
``tools/mutant_rtl.py``, which takes the file, line and quoted expression from
the sign-off record and applies its own edit for that mutant after checking it
against the record. The copy is synthesized like the design, and its netlist is
checked twice: against the mutant's own RTL, as ``make equiv`` checks the
design, and against the design's RTL from reset with free registers. The second
check holds ``scan_en`` and ``test_mode`` at 0, holds both resets for 8
``core_clk`` cycles, leaves out ``scan_out``, lets registers that no reset sets
power up in the design as in the mutant, and compares the SRAM macros at their
pins. Only exit 0 of both counts.

=====  =====================================  ====================================
No.    Check                                  Result
=====  =====================================  ====================================
13     mutant netlist against mutant RTL      equal, 9 s
13     mutant netlist against design          differ at ``u_curve3.u_macro.csb0``,
                                              24 s
20     mutant netlist against mutant RTL      equal, 10 s
20     mutant netlist against design          undecided: the budget ran out at
                                              929 s with no relation found
103    mutant netlist against mutant RTL      equal, 10 s
103    mutant netlist against design          differ at ``cmd_ready``, 9 s
=====  =====================================  ====================================

Mutant 103 of the control draw (``frame_ok`` stuck at 1, caught by the frames
run) is the check's bad input, and it fails as it should, at ``cmd_ready`` in
the 30th cycle.

For mutant 13 the checker compares copy 3's chip select, which the mutant does
change (it differs in the 26th cycle), so the check cannot pass while the
macros stand as boxes. A proof at the ports would need a model of the macro's
memory and a relation between the two copies' contents that holds only while
``stat_curve_valid`` is set. That was not attempted.

For mutant 20 the checker found no relation between the registers, because
``shift_1[2]`` and ``aligned`` differ in reachable states and are only masked
by ``fix_overflow`` two cycles later. The same check by hand, with budgets of
600 s with and without free registers after reset and 900 s on ``fit_unit``
alone, ended alike, undecided. The checker's own lines are kept in
``tools/mutant_equiv.rst``.

Scores
------

===========================  ===============  =================
Run                          All modules      Control logic
===========================  ===============  =================
signoff-3 (before)           28 of 30         20 of 20
signoff-5 (after)            28 of 30         20 of 20
===========================  ===============  =================

The bars are 26 of 30 and 14 of 20.

Open points
-----------

* Mutants 13 and 20 survive and are weaknesses of the bench: no frame can see
  them, and the equivalence checker decided neither.
* The argument for mutant 13 rests on the macro acting as a plain memory and on
  a core reset clearing ``stat_curve_valid``. Neither was checked formally.
