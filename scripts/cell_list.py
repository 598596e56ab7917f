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
    "and_or": "AND-OR or OR-AND gate with four or five inputs, plain or inverting, judged by its Liberty function",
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
        "functions": functions,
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
    """Inputs that an a(digits)(o|oi) or o(digits)(a|ai) name gives, or None for any other name."""
    match = re.fullmatch(r"a(\d+)(o|oi)|o(\d+)(a|ai)", function)
    if not match:
        return None
    digits = match.group(1) or match.group(3)
    return sum(int(digit) for digit in digits)


def parse_function(text):
    """A Liberty function as a tree: ("var", name), ("const", value), ("not", x), ("and", [..]), ("or", [..]),
    ("xor", [..]). Juxtaposition is AND, a trailing ' negates. Raises ValueError on anything else."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        if text[position].isspace():
            items.append(" ")
            while position < len(text) and text[position].isspace():
                position += 1
            continue
        match = re.match(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text[position:])
        if not match:
            raise ValueError(f"cannot read {text!r} at {position}")
        items.append(match.group(0))
        position += match.end()
    items = [item for index, item in enumerate(items)
             if item != " " or (0 < index < len(items) - 1 and
                                (items[index - 1] not in ("!", "&", "*", "|", "+", "^", "(")) and
                                (items[index + 1] not in ("'", "&", "*", "|", "+", "^", ")")))]
    items = ["&" if item == " " else item for item in items]
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def flatten(kind, operands):
        flat = []
        for operand in operands:
            flat += operand[1] if operand[0] == kind else [operand]
        return (kind, flat) if len(flat) > 1 else flat[0]

    def primary():
        word = take() if peek() is not None else None
        if word == "!":
            node = ("not", primary())
        elif word == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif word is not None and re.fullmatch(r"[01]", word):
            node = ("const", word)
        elif word is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", word):
            node = ("var", word)
        else:
            raise ValueError(f"unexpected {word!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        operands = [primary()]
        while peek() in ("&", "*"):
            take()
            operands.append(primary())
        return flatten("and", operands)

    def exclusive():
        operands = [product()]
        while peek() == "^":
            take()
            operands.append(product())
        return flatten("xor", operands)

    def expression():
        operands = [exclusive()]
        while peek() in ("|", "+"):
            take()
            operands.append(exclusive())
        return flatten("or", operands)

    tree = expression()
    if position != len(items):
        raise ValueError(f"trailing {items[position:]} in {text!r}")
    return tree


def literal(node):
    return node[0] == "var" or (node[0] == "not" and node[1][0] == "var")


def two_level(tree):
    """True when a function is an AND-OR or OR-AND form, its output inverted or not and its inputs
    inverted or not: at least two terms, each a literal or a product (sum) of literals, one of them of
    two literals or more."""
    while tree[0] == "not":
        tree = tree[1]
    if tree[0] not in ("and", "or"):
        return False
    inner = "and" if tree[0] == "or" else "or"
    wide = False
    for term in tree[1]:
        if literal(term):
            continue
        if term[0] == inner and all(literal(operand) for operand in term[1]):
            wide = True
            continue
        return False
    return wide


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
        # the AND-OR rule reads the function, whatever the name; the name pattern only cross-checks it
        forms = []
        for text in cell.get("functions", []):
            try:
                forms.append(two_level(parse_function(text)))
            except ValueError as error:
                problems.append(f"{name}: {error}")
        and_or = cell["outputs"] == 1 and forms == [True]
        expected = and_or_inputs(function)
        if expected is not None:
            if expected != cell["inputs"]:
                problems.append(f"{name}: name gives {expected} inputs, Liberty has {cell['inputs']}")
            if not and_or:
                problems.append(f"{name}: named as an AND-OR or OR-AND gate, its function is not one")
        if and_or and cell["inputs"] in (4, 5):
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
                 "The AND-OR rule reads each cell's Liberty function: a single output that is, inverted or not, "
                 "an OR of literals and products of literals, or an AND of literals and sums of literals, with "
                 "one term of two literals or more, is an AND-OR or OR-AND gate whatever its name, its inputs "
                 "inverted or not. Those with four or five inputs are removed.")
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
