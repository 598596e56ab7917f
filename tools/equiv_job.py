#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

HEADER = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)


class JobError(Exception):
    pass


def without_ports(text, top, ports):
    """Return the netlist with the named outputs of the top turned into wires."""
    for match in HEADER.finditer(text):
        if match.group(1) == top:
            break
    else:
        raise JobError(f"no module {top}")
    names = [name.strip() for name in match.group(3).split(",")]
    if any(not re.fullmatch(r"\\?[\w$\[\]]+", name) for name in names):
        raise JobError(f"the port list of {top} is not a plain list of names")
    for port in ports:
        if port not in names:
            raise JobError(f"{top} has no port {port}")
    kept = [name for name in names if name not in ports]
    head = text[match.start():match.start(3)] + ",\n    ".join(kept) + text[match.end(3):match.end()]
    body = text[match.end():]
    for port in ports:
        declaration = re.compile(r"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=2)
        if count != 1:
            raise JobError(f"{count} output declarations of {port} in {top}")
    return text[:match.start()] + head + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the equivalence job and its inputs below one folder.")
    parser.add_argument("--folder", required=True, help="working folder of the check")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="folder of synthesis stages")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove", action="append", default=[], help="output left out of both designs")
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1, an input held")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall-clock seconds")
    args = parser.parse_args()

    folder = Path(args.folder)
    inputs = folder / "in"
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = {}
    for item in args.const:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise JobError(f"constant {item} is not NAME=0 or NAME=1")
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
    # several clocks need control_rule off, which leaves glitches and crossings unchecked
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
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
        sys.exit(f"equiv_job: {error}")
