#!/usr/bin/env python3
"""Write the integration notes' tables of antenna figures, clock insertion and scan chains from a build."""

import argparse
import hashlib
import os
import re
import sys

ANTENNA_COLUMNS = [
    ("ANTENNAPARTIALMETALAREA", "Metal area"),
    ("ANTENNAPARTIALMETALSIDEAREA", "Side area"),
    ("ANTENNAPARTIALCUTAREA", "Cut area"),
    ("ANTENNAGATEAREA", "Gate area"),
    ("ANTENNADIFFAREA", "Diffusion area"),
    ("ANTENNAMAXAREACAR", "Area ratio"),
    ("ANTENNAMAXSIDEAREACAR", "Side ratio"),
    ("ANTENNAMAXCUTCAR", "Cut ratio"),
]
NUMBER = r"[-0-9.]+"
CLOCK_SINKS = re.compile(rf"^  (\S+) +(\S+) +(\d+) (registers|SRAM clock pins) +mean +({NUMBER}) +least +({NUMBER}) +"
                         rf"largest +({NUMBER}) +skew +({NUMBER})$")
CLOCK_PORTS = re.compile(rf"^  (\S+) +(\S+) +(\d+) port registers within ({NUMBER}) of the register mean$")
CLOCK_SLEW = re.compile(rf"^  (\S+) +(\S+) +clock slew at registers up to ({NUMBER}) at \S+$")
CHAIN = re.compile(r"chain (\d+) clock (\S+) (rising|falling) scan_in (\S+) scan_out (\S+) output ([+-]) length (\d+)")


class FigureError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def trimmed(text):
    return text.rstrip("0").rstrip(".") if "." in text else text


def shown(path):
    relative = os.path.relpath(path)
    return path if not relative.startswith("..") and not os.path.isabs(path) else os.path.basename(path)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def read_antennas(path):
    """Signal pins of the abstract with their direction and antenna figures, each figure a list of (value, layer)."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macros = re.findall(r"^MACRO (\S+)$(.*?)^END \1$", text, re.M | re.S)
    if len(macros) != 1:
        raise FigureError(f"{path} holds {len(macros)} macros, not one")
    pins = {}
    models = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macros[0][1], re.M | re.S):
        if "PORT" not in body.split():
            raise FigureError(f"{path}: pin {name} has no PORT")
        statements = [part.split() for part in re.sub(r"\bPORT\b.*?\bEND\b", " ", body, flags=re.S).split(";")]
        fields = {words[0]: words[1:] for words in statements if words and words[0] in ("DIRECTION", "USE")}
        if fields.get("USE", ["SIGNAL"])[0] != "SIGNAL":
            continue
        if "DIRECTION" not in fields:
            raise FigureError(f"{path}: pin {name} has no DIRECTION")
        figures = {}
        for words in statements:
            if not words or not words[0].startswith("ANTENNA"):
                continue
            if words[0] == "ANTENNAMODEL":
                models.add(words[1])
                continue
            if words[0] not in dict(ANTENNA_COLUMNS):
                raise FigureError(f"{path}: pin {name} has {words[0]}, which the tables do not show")
            if len(words) not in (2, 4) or not re.fullmatch(NUMBER, words[1]) or (len(words) == 4 and words[2] != "LAYER"):
                raise FigureError(f"{path}: unread statement of pin {name}: {' '.join(words)}")
            figures.setdefault(words[0], []).append((trimmed(words[1]), words[3] if len(words) == 4 else ""))
        pins[name] = {"direction": fields["DIRECTION"][0], "figures": figures}
    if not pins:
        raise FigureError(f"{path} has no signal pin")
    if len(models) > 1:
        raise FigureError(f"{path} gives the antenna models {' '.join(sorted(models))}, which the tables do not separate")
    return macros[0][0], pins, models


def read_clock(path, corner):
    """Sinks, port registers and slew of each clock in one corner's clock report."""
    lines = open(path).read().splitlines()
    header = next((line for line in lines if line.startswith("== clock insertion delay, ")), None)
    if header is None:
        raise FigureError(f"{path} is not a clock insertion report")
    word = header.split(",")[1].strip()
    clocks = {}
    for line in lines:
        for pattern, kind in ((CLOCK_SINKS, "sinks"), (CLOCK_PORTS, "ports"), (CLOCK_SLEW, "slew")):
            found = pattern.match(line)
            if not found:
                continue
            clock, seen = found.group(1), found.group(2)
            if seen != word:
                raise FigureError(f"{path}: a {seen} line in the report of corner {word}")
            entry = clocks.setdefault(clock, {"sinks": [], "ports": None, "slew": None})
            if kind == "sinks":
                entry["sinks"].append((int(found.group(3)), found.group(4), *found.groups()[4:]))
            elif kind == "ports":
                entry["ports"] = (int(found.group(3)), found.group(4))
            else:
                entry["slew"] = found.group(3)
    if not clocks:
        raise FigureError(f"{path} has no clock line")
    for clock, entry in clocks.items():
        if not any(kind == "registers" for _, kind, *_ in entry["sinks"]) or entry["ports"] is None or entry["slew"] is None:
            raise FigureError(f"{path}: {clock} lacks its register, port-register or slew line")
    return {"corner": corner, "word": word, "clocks": clocks}


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        found = CHAIN.fullmatch(" ".join(words))
        if found:
            chains.append({"number": int(found.group(1)), "clock": found.group(2), "edge": found.group(3),
                           "scan_in": found.group(4), "scan_out": found.group(5), "polarity": found.group(6),
                           "length": int(found.group(7)), "flops": 0})
        elif chains and len(words) == 4 and words[0].isdigit() and words[3] in "+-":
            chains[-1]["flops"] += 1
        else:
            raise FigureError(f"{path} line {number} unread: {line.strip()}")
    if not chains:
        raise FigureError(f"{path} lists no chain")
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise FigureError(f"{path}: chain {chain['number']} has length {chain['length']} and {chain['flops']} flops")
    return chains


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(title):
    return [title, "~" * len(title), ""]


def antenna_tables(pins, models):
    lines = heading("Antenna figures of the signal pins")
    model = f" for the oxide model {next(iter(models))}" if models else ""
    lines += [f"Areas are in um2 and ratios are cumulative{model}. Each figure is followed by its layer.", ""]
    for direction, title in (("INPUT", "Inputs"), ("OUTPUT", "Outputs"), ("INOUT", "Bidirectional pins")):
        names = sorted((name for name, pin in pins.items() if pin["direction"] == direction), key=natural)
        if not names:
            continue
        columns = [(key, label) for key, label in ANTENNA_COLUMNS if any(key in pins[name]["figures"] for name in names)]
        rows = [[f"``{name}``"] + [", ".join(f"{value} {layer}".strip() for value, layer in pins[name]["figures"].get(key, []))
                                   for key, _ in columns] for name in names]
        lines += [f"{title} ({len(names)}):", ""] + table(["Pin"] + [label for _, label in columns], rows)
    bare = sorted((name for name, pin in pins.items() if not pin["figures"]), key=natural)
    if bare:
        lines += [f"These signal pins carry no antenna figure: {', '.join(f'``{name}``' for name in bare)}.", ""]
    return lines


def clock_tables(reports):
    names = list(reports[0]["clocks"])
    for report in reports[1:]:
        if sorted(report["clocks"]) != sorted(names):
            raise FigureError(f"the {report['word']} report times {' '.join(sorted(report['clocks']))}, "
                              f"the {reports[0]['word']} report {' '.join(sorted(names))}")
    lines = heading("Clock insertion delay and skew")
    lines += ["Insertion delays are measured from the clock pin on sign-off's parasitics, one corner a session. "
              "All figures are in ns.", ""]
    rows = []
    for clock in names:
        for report in reports:
            for count, kind, mean, least, largest, skew in report["clocks"][clock]["sinks"]:
                rows.append([f"``{clock}``", report["corner"], f"{count:,} {kind}", mean, least, largest, skew])
    lines += table(["Clock", "Corner", "Sinks", "Mean", "Least", "Largest", "Skew"], rows)
    rows = []
    for clock in names:
        for report in reports:
            entry = report["clocks"][clock]
            rows.append([f"``{clock}``", report["corner"], f"{entry['ports'][0]:,}", entry["ports"][1], entry["slew"]])
    lines += ["The port budgets count from the register mean, and every port register lies within the offset "
              "below of it.", ""]
    lines += table(["Clock", "Corner", "Port registers", "Largest offset from the mean", "Clock slew at registers"], rows)
    return lines


def chain_table(chains):
    lines = heading("Scan chains")
    total = sum(chain["length"] for chain in chains)
    lines += [f"{len(chains)} chains hold {total:,} flops. An inverting chain gives the complement of the bit "
              "shifted in at its scan output.", ""]
    rows = [[str(chain["number"]), f"``{chain['clock']}``", chain["edge"], f"``{chain['scan_in']}``",
             f"``{chain['scan_out']}``", "yes" if chain["polarity"] == "-" else "no", f"{chain['length']:,}"]
            for chain in chains]
    return lines + table(["Chain", "Clock", "Edge", "Scan input", "Scan output", "Inverting", "Flops"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract of the build's views")
    parser.add_argument("--clock", nargs="+", required=True, metavar="CORNER=REPORT",
                        help="the clock report of each corner, slowest first")
    parser.add_argument("--chains", required=True, help="the scan chains traced in the views")
    parser.add_argument("--build", required=True, help="the build that the figures describe")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        corners = []
        for item in args.clock:
            corner, _, path = item.partition("=")
            if not corner or not path:
                raise FigureError(f"--clock {item} is not CORNER=REPORT")
            corners.append((corner, path))
        top, pins, models = read_antennas(args.lef)
        reports = [read_clock(path, corner) for corner, path in corners]
        chains = read_chains(args.chains)
        inputs = [args.lef] + [path for _, path in corners] + [args.chains]
        sources = ", ".join(f"``{shown(path)}`` ({digest(path)})" for path in inputs)
    except (FigureError, OSError, ValueError) as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    lines = [f"These tables were generated by ``scripts/integration_figures.py`` (``make integration-figures``) "
             f"from {args.build}. They were read from {sources}, each given with the start of its SHA-256.", ""]
    lines += antenna_tables(pins, models) + clock_tables(reports) + chain_table(chains)
    partial = f"{args.out}.partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(partial, args.out)
    print(f"integration_figures: {len(pins)} signal pins of {top}, {len(reports)} clock corners, "
          f"{len(chains)} chains, {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
