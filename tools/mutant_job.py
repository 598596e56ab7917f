#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

from equiv_job import JobError, quoted, without_ports


def main():
    parser = argparse.ArgumentParser(description="Write the job that compares a mutant's netlist with the design after reset.")
    parser.add_argument("--folder", required=True, help="working folder of the check")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the mutant")
    parser.add_argument("--hints", required=True, help="folder of synthesis stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock seconds")
    args = parser.parse_args()

    folder = Path(args.folder)
    inputs = folder / "in"
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # every reset of the design, held at its active level
    resets = {}
    for reset in [design["reset"]] + (design.get("more_resets") or []):
        resets[reset["port"]] = "0" if reset["active"] == "low" else "1"
    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise JobError(f"constant {item} is not NAME=0 or NAME=1")
        if name in resets:
            raise JobError(f"{name} is a reset and cannot be held")
        constants[name] = value

    # inputs, one folder below the working folder
    (inputs / "lib").mkdir(parents=True, exist_ok=True)
    libs = []
    for lib in args.lib:
        shutil.copyfile(lib, inputs / "lib" / Path(lib).name)
        libs.append(f"in/lib/{Path(lib).name}")
    shutil.copytree(args.hints, inputs / "stages", dirs_exist_ok=True)
    if not (inputs / "stages" / "hints.lec").is_file():
        raise JobError(f"{args.hints} has no hints.lec")
    text = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(without_ports(text, top, args.remove))

    # job
    # Registers are free and both designs start from the reset. A register that no reset sets may power up
    # in the golden as it does in the candidate, because the two are separate chips.
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
        f"reset_cycles: {args.reset_cycles}",
        "unset_registers: chosen_after_reset",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (JobError, OSError, KeyError) as error:
        sys.exit(f"mutant_job: {error}")
