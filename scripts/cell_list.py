#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"

RULES = {
    "latch": "standalone latch (Liberty latch group, clock gates excepted)",
    "delay": "delay cell (dlygate, dlymetal, clkdlybuf)",
    "and_or": "AND-OR or OR-AND gate with four or more inputs",
    "drive": "smallest or largest drive of its function, or a function with one or two drives",
}

KEPT = {
    "clock_gate": "clock gate (Liberty clock_gating_integrated_cell)",
    "scan_flop": "scan flop (Liberty test_cell)",
    "tie": "tie cell (conb, constant outputs only)",
    "antenna": "antenna diode (LEF class ANTENNACELL)",
    "tap": "well tap (LEF class WELLTAP, no signal pins)",
    "fill": "fill (LEF class SPACER)",
    "decap": "decap (no signal pins)",
}

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(stream):
        word = stream[position]
        if word == "}":
            stack.pop()
            position += 1
            if position < len(stream) and stream[position] == ";":
                position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else None
        if following == ":":
            end = position + 2
            value = []
            while end < len(stream) and stream[end] not in (";", "}"):
                value.append(stream[end])
                end += 1
            stack[-1].attributes[word] = unquote(" ".join(value))
            position = end + 1 if end < len(stream) and stream[end] == ";" else end
        elif following == "(":
            end = position + 2
            args = []
            while stream[end] != ")":
                if stream[end] != ",":
                    args.append(unquote(stream[end]))
                end += 1
            end += 1
            if end < len(stream) and stream[end] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end + 1 if end < len(stream) and stream[end] == ";" else end
        else:
            raise ValueError(f"{path}: cannot parse near token {position}: {word!r} {following!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def parse_lef(path):
    macros = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            name = words[1]
            macros[name] = {"class": ""}
        elif words[0] == "CLASS" and name is not None and "class" in macros[name] and not macros[name]["class"]:
            macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return macros


def describe(cell):
    pins = [pin for pin in cell.find("pin")]
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    functions = [pin.attributes.get("function", "").strip() for pin in outputs]
    return {
        "inputs": len(inputs),
        "outputs": len(outputs),
        "latch": bool(cell.find("latch")),
        "clock_gate": "clock_gating_integrated_cell" in cell.attributes,
        "scan": bool(cell.find("test_cell")),
        "constant": bool(outputs) and all(function in ("0", "1") for function in functions),
        "area": float(cell.attributes.get("area", "0")),
    }


def split_drive(name):
    match = re.fullmatch(r"(.+)_(\d+)", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def and_or_inputs(function):
    match = re.fullmatch(r"a(\d+)(o|oi)|o(\d+)(a|ai)", function)
    if not match:
        return None
    digits = match.group(1) or match.group(3)
    return sum(int(digit) for digit in digits)


def classify(liberty_path, lef_path):
    library = parse_liberty(liberty_path)
    lef = parse_lef(lef_path)

    cells = {}
    for group in library.find("cell"):
        cells[group.args[0]] = describe(group)
    for name, macro in lef.items():
        if name not in cells:
            cells[name] = {"inputs": 0, "outputs": 0, "latch": False, "clock_gate": False, "scan": False,
                           "constant": False, "area": 0.0}
        cells[name]["lef_class"] = macro["class"]

    problems = []
    for name, cell in cells.items():
        if not name.startswith(PREFIX):
            problems.append(f"{name}: not a {PREFIX} cell")
        cell.setdefault("lef_class", None)
    missing_lef = sorted(name for name, cell in cells.items() if cell["lef_class"] is None)
    if missing_lef:
        problems.append("in the Liberty but not the LEF: " + " ".join(missing_lef))

    kept = {}
    for name, cell in cells.items():
        lef_class = cell["lef_class"] or ""
        signal_pins = cell["inputs"] + cell["outputs"]
        if cell["clock_gate"]:
            kept[name] = "clock_gate"
        elif cell["scan"]:
            kept[name] = "scan_flop"
        elif split_drive(name[len(PREFIX):])[0] == "conb":
            if not cell["constant"]:
                problems.append(f"{name}: tie cell with a logic output")
            kept[name] = "tie"
        elif lef_class.endswith("ANTENNACELL"):
            kept[name] = "antenna"
        elif lef_class.endswith("WELLTAP") and signal_pins == 0:
            kept[name] = "tap"
        elif lef_class.endswith("SPACER"):
            kept[name] = "decap" if "decap" in name else "fill"
        elif signal_pins == 0:
            if "decap" not in name:
                problems.append(f"{name}: no signal pins and not a known physical cell")
            kept[name] = "decap"

    drives = {}
    for name in cells:
        function, drive = split_drive(name[len(PREFIX):])
        drives.setdefault(function, []).append(drive if drive is not None else 0)

    removed = {}
    for name, cell in sorted(cells.items()):
        if name in kept:
            continue
        short = name[len(PREFIX):]
        function, drive = split_drive(short)
        reasons = []
        if cell["latch"]:
            reasons.append("latch")
        if re.match(r"(dlygate|dlymetal|clkdlybuf)", short):
            reasons.append("delay")
        expected = and_or_inputs(function)
        if expected is not None:
            if expected != cell["inputs"]:
                problems.append(f"{name}: name gives {expected} inputs, Liberty has {cell['inputs']}")
            if cell["inputs"] >= 4:
                reasons.append("and_or")
        strengths = sorted(set(drives[function]))
        if len(strengths) <= 2 or (drive if drive is not None else 0) in (strengths[0], strengths[-1]):
            reasons.append("drive")
        if reasons:
            removed[name] = reasons

    approved = sorted(name for name in cells if name not in removed)
    return cells, kept, removed, approved, problems


def write_report(path, sources, cells, kept, removed, approved):
    def table(header, rows):
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
        lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
        lines.append(rule)
        return lines

    counts = {rule: sum(1 for reasons in removed.values() if reasons[0] == rule) for rule in RULES}
    kept_counts = {kind: sum(1 for value in kept.values() if value == kind) for kind in KEPT}

    (liberty_path, _), (lef_path, _) = sources
    lines = ["Approved cell list", "==================", ""]
    lines.append(f"The list is derived from ``{liberty_path}`` and ``{lef_path}``. "
                 f"The library holds {len(cells)} cells, of which {len(removed)} are removed "
                 f"and {len(approved)} are approved.")
    lines.append("")
    lines.append("Each removed cell is counted under the first rule that names it, in the order of the table. "
                 "Mixed-polarity forms such as a2bb2o and o21ba fall outside the AND-OR name pattern and are "
                 "held only to the drive rule.")
    lines += ["", "Sources", "-------", ""]
    lines += table(["Kind", "File", "SHA-256"],
                   [[kind, shown, hashlib.sha256(Path(real).read_bytes()).hexdigest()]
                    for kind, (shown, real) in zip(["Liberty", "LEF"], sources)])
    lines += ["", "Removals", "--------", ""]
    lines += table(["Rule", "Cells", "Description"],
                   [[rule, counts[rule], RULES[rule]] for rule in RULES] + [["total", len(removed), ""]])
    lines += ["", "Kept whatever their drive", "-------------------------", ""]
    lines += table(["Class", "Cells", "Description"], [[kind, kept_counts[kind], KEPT[kind]] for kind in KEPT])
    lines += ["", "Removed cells", "-------------", ""]
    lines += table(["Cell", "Rule", "Also"],
                   [[name, reasons[0], " ".join(reasons[1:])] for name, reasons in sorted(removed.items())])
    lines += ["", "Approved cells", "--------------", ""]
    lines += table(["Cell", "Approved as"], [[name, kept.get(name, "no rule names it")] for name in approved])
    lines.append("")
    Path(path).write_text("\n".join(lines))
    return counts


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Derive the approved sky130_fd_sc_hd cell list by removals.")
    parser.add_argument("--liberty", default=f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
    parser.add_argument("--lef", default=f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
    parser.add_argument("--out", default="build/celllist")
    args = parser.parse_args()

    for path in (args.liberty, args.lef):
        if not Path(path).is_file():
            sys.exit(f"cell_list: cannot read {path}")

    cells, kept, removed, approved, problems = classify(args.liberty, args.lef)
    if problems:
        for problem in problems:
            print(f"cell_list: {problem}", file=sys.stderr)
        sys.exit(1)
    if not removed or not approved:
        sys.exit("cell_list: empty result")

    shown = {path: path.replace(pdk, "$PDK_ROOT", 1) if pdk else path for path in (args.liberty, args.lef)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(removed)))
    (out / "dont_use.mk").write_text("DONT_USE_CELLS = " + " ".join(sorted(removed)) + "\n")
    sources = [(shown[path], path) for path in (args.liberty, args.lef)]
    counts = write_report(out / "report.rst", sources, cells, kept, removed, approved)

    summary = ", ".join(f"{rule} {count}" for rule, count in counts.items())
    print(f"cell_list: {len(cells)} cells, {len(removed)} removed ({summary}), {len(approved)} approved")


if __name__ == "__main__":
    main()
