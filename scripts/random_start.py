#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# cells whose output holds state, as synthesis reads the RTL
STATE_CELLS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
               "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end")


class CheckError(Exception):
    pass


def registers(netlist, top):
    """Every state bit of the design, as (register, kind, names), where names are the (variable, bit)
    pairs that carry it and a memory word is variable[index]."""
    design = json.loads(Path(netlist).read_text())
    module = design["modules"].get(top)
    if module is None:
        raise CheckError(f"{netlist} has no module {top}")
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (-item[0].count("."), item[0])):
        if net["hide_name"]:
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if net.get("upto") else position)
                names.setdefault(bit, []).append((name, index))
    found = []
    for cell in module["cells"].values():
        if cell["type"] not in STATE_CELLS:
            continue
        kind = "latch" if "latch" in cell["type"] else "flop"
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                raise CheckError(f"a {cell['type']} output bit at {cell['attributes'].get('src')} has no name")
            found.append((names[bit][0][0], kind, names[bit]))
    for name, memory in module.get("memories", {}).items():
        if memory["hide_name"]:
            continue
        for word in range(memory["start_offset"], memory["start_offset"] + memory["size"]):
            for index in range(memory["width"]):
                found.append((f"{name}[{word}]", "memory", [(f"{name}[{word}]", index)]))
    if not found:
        raise CheckError(f"{netlist} holds no register")
    return found


def start_values(dump, scope):
    """The value of every variable under scope in the dump's first snapshot at time zero."""
    prefix = scope.split(".")
    path = []
    codes = {}
    values = {}
    time = None
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "$scope":
                path.append(words[2])
            elif head == "$upscope":
                path.pop()
            elif head == "$var":
                match = VAR.match(line.strip())
                if not match:
                    raise CheckError(f"{dump}:{number}: variable not read: {line.strip()}")
                if path[:len(prefix)] == prefix:
                    width, code, name, high, low = match.groups()
                    low = int(high if low is None else low) if high is not None else 0
                    high = int(high) if high is not None else 0
                    name = ".".join(path[len(prefix):] + [name])
                    codes.setdefault(code, []).append((name, int(width), high, low))
            elif head in ("$date", "$version", "$timescale", "$comment", "$enddefinitions", "$dumpvars",
                          "$end", "$dumpall", "$dumpon", "$dumpoff"):
                continue
            elif head.startswith("#"):
                if not head[1:].isdigit():
                    raise CheckError(f"{dump}:{number}: time not read: {line.strip()}")
                time = int(head[1:])
                if time > 0:
                    break
            elif head[0] in "bBrR":
                if len(words) != 2:
                    raise CheckError(f"{dump}:{number}: value not read: {line.strip()}")
                if words[1] in codes and words[1] not in values:
                    values[words[1]] = head[1:].lower()
            elif head[0] in "01xXzZ":
                if head[1:] in codes and head[1:] not in values:
                    values[head[1:]] = head[0].lower()
            elif time is None:
                continue
            else:
                raise CheckError(f"{dump}:{number}: line not read: {line.strip()}")
    if time is None:
        raise CheckError(f"{dump}: no time zero")
    bits = {}
    for code, entries in codes.items():
        value = values.get(code)
        if value is None:
            continue
        for name, width, high, low in entries:
            value_bits = value.rjust(width, "0" if value[0] == "1" else value[0])[-width:]
            step = -1 if high >= low else 1
            for position, index in enumerate(range(high, low + step, step)):
                bits[(name, index)] = value_bits[position]
    return bits


def main():
    parser = argparse.ArgumentParser(
        description="Check that every register of the design takes a random value at time zero.")
    parser.add_argument("--netlist", required=True, help="the RTL read by synthesis, as JSON")
    parser.add_argument("--top", default="saft")
    parser.add_argument("--scope", required=True, help="the design's instance in the dumps")
    parser.add_argument("--label", default="random-start-check")
    parser.add_argument("dumps", nargs="+", help="value dumps from time zero, one for each random start")
    args = parser.parse_args()

    state = registers(args.netlist, args.top)
    total = len(state)
    if len(args.dumps) < 2:
        raise CheckError(f"{len(args.dumps)} dump, and two values need two starts at least")
    seen = [set() for _ in state]
    for dump in args.dumps:
        if not Path(dump).is_file():
            raise CheckError(f"{dump} is missing")
        values = start_values(dump, args.scope)
        missing = []
        unknown = []
        for number, (register, kind, names) in enumerate(state):
            value = next((values[name] for name in names if name in values), None)
            if value is None:
                missing.append(f"{names[0][0]}[{names[0][1]}]")
                continue
            if value not in "01":
                unknown.append(f"{names[0][0]}[{names[0][1]}]")
            seen[number].add(value)
        if missing:
            raise CheckError(f"{dump}: {len(missing)} register bits not in the dump, {', '.join(missing[:5])}")
        if unknown:
            raise CheckError(f"{dump}: {len(unknown)} of {total} register bits unknown at time zero, "
                             f"{', '.join(unknown[:5])}")
        print(f"{args.label}: {dump}: {total} register bits known at time zero")
    fixed = [f"{names[0][0]}[{names[0][1]}]" for (register, kind, names), values in zip(state, seen)
             if len(values) < 2]
    kinds = {}
    for register, kind, names in state:
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = ", ".join(f"{count} {kind} bits" for kind, count in sorted(kinds.items()))
    count = len({register for register, kind, names in state})
    if fixed:
        raise CheckError(f"{len(fixed)} of {total} register bits took one value in all {len(args.dumps)} starts, "
                         f"{', '.join(fixed[:8])}")
    print(f"{args.label}: {count} registers and memory words, {summary}: every bit known at time zero "
          f"and seen at 0 and at 1 over {len(args.dumps)} random starts")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError) as error:
        sys.exit(f"random-start-check: {error}")
