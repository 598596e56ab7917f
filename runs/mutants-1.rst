mutants-1: mutants and coverage of the first testbench
======================================================

``signoff run signoff/saft.toml --only coverage,mutants`` was run on the RTL
of commit 7e82d1e with the bench of commit 79ebe08, then again with the fit
run extended (commit 13f60e2), and once more with ``--seed 2``.

=====================  ==============  =================  =======  ========
Run                    All modules     Control logic      Lines    Branches
=====================  ==============  =================  =======  ========
first bench            28 of 30        19 of 20           100%     99.7%
extended fit run       28 of 30        20 of 20           100%     99.7%
extended, seed 2       27 of 30        16 of 20           100%     99.7%
=====================  ==============  =================  =======  ========

The bars are 26 of 30 and 14 of 20. The one uncovered branch is the capture's
idle arm (``capture_core``, ``else if (busy)``), which only an edge of the
gated clock with ``scan_en`` high reaches.

Survivor 107 of the first draw held the pivot test's operand load on. It
changed a verdict only for fits whose pivot lies near the other diagonal
entry's scale, so the fit run gained accepted fits with their first or second
pivot below 2^-12 of the other diagonal, and fits that sweep the leading one
of ``Saa`` over bits 6 to 52. That also catches survivor 9 of the second draw
(a leading-zero count bit of the normalizer), shown by replaying that
mutant's runs, not by a second seeded run.

The remaining survivors were left with these reasons, from reading the RTL
against the bench:

* 13 (curve copy 3's port-0 select with the fit's write strobe inverted)
  rewrites the held word during a fit, or a word that the next accepted fit
  overwrites before any frame can read copy 3.
* 20 (bit 2 of the adder's shift clamp) moves the clamp between values that
  shift a 34-bit operand to zero alike, or acts only where the fit is already
  rejected for a coefficient out of range.
* seed 2, 24 (the sums ring's phase reset lost) relabels the ring
  consistently, so the two-state bench sees no difference; the four-state
  check does, as the fit never ends.
* seed 2, 13 (a FIFO full flag bit stuck) matters only with five or more
  words queued, which the 2:1 clock ratio never reaches.
* seed 2, 91, 93, 102 and 105 open a gate, load an operand or write a
  register that is always rewritten before it is next read.

The bench's eleven runs took 6.3 s together in Verilator after the change.
