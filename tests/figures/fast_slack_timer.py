"""A stand-in for the router's timing session of flow/figures.tcl, for make figures-test.

It writes the result file that the session writes, but with a setup WNS at ss
that grows three times as fast as the core_clk period (zero at 9.9 ns). No
path's slack can grow faster than the period, so scripts/grade_figures.py must
refuse the figures that it gives: the bisection puts the crossing at 9.9 ns,
which allows at most +0.1 ns at 10 ns, and this timer reports +0.3 ns there.
The script's argument (the session's Tcl file) is ignored.
"""
import os

values = dict(pair.split("=", 1) for pair in os.environ["FIGURES_VARS"].split())
core = float(values["SAFT_CORE_PERIOD_NS"])
adc = float(values["SAFT_ADC_PERIOD_NS"])
with open(os.environ["FIGURES_RESULT"], "w") as handle:
    handle.write(f"corner {os.environ['FIGURES_CORNER']}\n")
    handle.write(f"period core_clk {core}\nperiod adc_clk {adc}\n")
    handle.write(f"setup_wns {3.0 * (core - 9.9):.4f}\nsetup_tns 0\nhold_wns 0.05\nhold_tns 0\n")
