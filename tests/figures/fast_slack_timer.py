"""A stand-in for the router's timing session of flow/figures.tcl, for make figures-test.

It writes the result file that the session writes, but with a setup WNS at ss
that grows three times as fast as the core_clk period (zero at 9.9 ns). No
path's slack can grow faster than the period, so scripts/grade_figures.py must
refuse the figures that it gives: the bisection puts the crossing at 9.9 ns,
which allows at most +0.1 ns at 10 ns, and this timer reports +0.3 ns there.

With FIGURES_GROUPS=1 it lists two endpoint groups, the first of which holds
both WNS. With --drop-group it announces both but leaves out the second, which
must stop the figures at the first session. Its other argument (the session's
Tcl file) is ignored.
"""
import os
import sys

values = dict(pair.split("=", 1) for pair in os.environ["FIGURES_VARS"].split())
core = float(values["SAFT_CORE_PERIOD_NS"])
adc = float(values["SAFT_ADC_PERIOD_NS"])
setup = 3.0 * (core - 9.9)
with open(os.environ["FIGURES_RESULT"], "w") as handle:
    handle.write(f"corner {os.environ['FIGURES_CORNER']}\n")
    handle.write(f"period core_clk {core}\nperiod adc_clk {adc}\n")
    handle.write(f"setup_wns {setup:.4f}\nsetup_tns 0\nhold_wns 0.05\nhold_tns 0\n")
    if os.environ.get("FIGURES_GROUPS") == "1":
        groups = [f"group {setup:.4f} 0.05 10 u_lane*", f"group {setup + 1.0:.4f} 0.30 4 vox_*"]
        if "--drop-group" in sys.argv:
            groups.pop()
        handle.write("groups 2\n" + "".join(f"{line}\n" for line in groups))
