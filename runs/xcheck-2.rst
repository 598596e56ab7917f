xcheck-2: release 1.5's four-state run on its own RTL, and the random starts checked at time zero
=================================================================================================

Two weaknesses of release 1.6 were closed: ``make signoff`` ran release 1.5's
four-state simulation on release 1.4's RTL, and the runs from random register
states had not been shown to start every register at a random value. The new
steps ran on commit d22addd through the project's sign-off step wrapper, with
every other step left out::

    saft_fit_eco eco-xcheck: passed in 2 s
    saft_fit_eco eco-xcheck-test: passed in 4 s
    saft_fit_eco eco-random-start-check: passed in 26 s
    saft_fit_eco eco-random-start-check-test: passed in 10 s
    saft_rx7 random-start-check: passed in 28 s
    saft_rx7 random-start-check-test: passed in 11 s

The existing steps ``eco-random-start``, ``random-start`` and the derivative's
``xcheck`` passed in the same call.

Four-state run of release 1.5
-----------------------------

The four-state bench sends a ``FIT`` with no pairs and expected release 1.4's
answer, a fit run and rejected. Release 1.5 refuses that ``FIT`` (the
interface description, section Command stream), so ``stat_cmd_error`` rises and
``stat_fit_reject`` stays low. ``eco/xcheck.patch`` changes that one
expectation in a copy of the bench under ``build/eco/xcheck``, as the
derivative's ``rx7/checks.patch`` does for its own copy, and ``make
eco-xcheck`` runs the copy on the patched RTL of ``build/eco/rtl``::

    XCHECK PASS: no output unknown at 16258 samples over 16266 core_clk cycles

``make eco-xcheck-test`` runs release 1.4's RTL under the patched bench, and
release 1.5's RTL under the unpatched one. Each must fail, and at that
``FIT``::

    eco-xcheck-test: base case stopped, XCHECK FAIL: FIT without pairs: status curve 0 trace 0
      reject 1 error 0, expected 0 0 0 1 at 419.950 ns (core_clk cycle 34)
    eco-xcheck-test: unpatched case stopped, XCHECK FAIL: FIT without pairs: status curve 0
      trace 0 reject 0 error 1, expected 0 0 1 0 at 394.950 ns (core_clk cycle 32)

The step ``xcheck`` of release 1.4 still runs the unpatched bench on
``rtl/``, unchanged.

Random starts at time zero
--------------------------

``make rx7-random-start-check`` and ``make eco-random-start-check`` repeat
the command of the runs from random states for seeds 1 to 32, the runs' seeds
1 to 3 among them, stop each run at time zero and dump every variable.
``scripts/random_start.py`` takes every register bit that synthesis reads from
the RTL (flip-flops, and every word of the seven register arrays) and fails on
a bit that is missing from a dump, unknown at time zero, or at one value in
all 32 starts, and on a dump that it cannot read.

================  =========  ==========  ===========  ===============================
Design            Registers  Flop bits   Memory bits  Result
================  =========  ==========  ===========  ===============================
release 1.6       531        5,789       2,076        every bit known, at 0 and at 1
release 1.5       488        5,256       1,948        every bit known, at 0 and at 1
================  =========  ==========  ===========  ===============================

The register count takes each array word as one register. The report line
of the derivative is::

    rx7-random-start-check: 531 registers and memory words, 5789 flop bits, 2076 memory bits:
      every bit known at time zero and seen at 0 and at 1 over 32 random starts

The first run of the check failed on one bit, the enable latch of the fit
unit's clock gate, which was 1 in all 32 starts. The latch is open while its
clock is low, as it is at time zero, so it holds its enable, which any of six
terms sets, rather than a start value. The 21 latches of the kit's
clock-gate cells are therefore read as boxes and left out. They hold no state
across the first clock edge.

Each ``-test`` target runs the check on two bad inputs. Starts without the
random state leave every register unknown but the 21 bits of the sample
input stage that the resets clear asynchronously at time zero, and a dump
cut in half has no time zero::

    rx7-random-start-check-test: four-state starts stopped, start_1.vcd: 7844 of 7865 register
      bits unknown at time zero, adc_run_last[0], ...
    rx7-random-start-check-test: a dump cut short stopped, ... cut.vcd: no time zero

Not checked
-----------

* The SRAM macros' contents are the kit's models, not registers of the RTL,
  and were not checked.
* The check reads the state at time zero only. That the runs then pass from
  that state is the existing steps' result.
* The runs themselves stay two-state. A four-state run of the derivative is
  its ``xcheck`` step, which covers the reset and a fit, capture and frame,
  not the cases of the random-start runs.
