#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LIBRARY_PREFIX = "sky130_fd_sc_hd__"

VERILOG_TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\)|`[^\n]*|\\\S+|\"(?:[^\"\\]|\\.)*\"|[\w$'.]+|\S", re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "tri0", "tri1", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
                "logic", "timeunit", "timeprecision"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "function", "task",
             "generate", "specify", "final"}


class ParseError(Exception):
    pass


def verilog_tokens(text):
    for match in VERILOG_TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith(("//", "/*", "(*", "`")):
            continue
        yield word


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    """Return (modules defined, [(master, instance, module)])."""
    stream = list(verilog_tokens(Path(path).read_text(errors="replace")))
    modules = set()
    instances = []
    position = 0
    module = None

    def statement(start):
        depth = 0
        end = start
        while end < len(stream):
            word = stream[end]
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            elif word == ";" and depth == 0:
                return stream[start:end], end + 1
            end += 1
        raise ParseError(f"{path}: statement at token {start} has no end")

    while position < len(stream):
        word = stream[position]
        if word in ("module", "macromodule"):
            if module is not None:
                raise ParseError(f"{path}: module {module} has no endmodule")
            words, position = statement(position)
            if len(words) < 2:
                raise ParseError(f"{path}: module without a name")
            module = plain(words[1])
            modules.add(module)
            continue
        if word == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            raise ParseError(f"{path}: {word!r} outside a module")
        if word in BEHAVIOUR:
            raise ParseError(f"{path}: module {module} is not structural ({word})")
        words, position = statement(position)
        if not words or words[0] in DECLARATIONS:
            continue
        instances += parse_instances(path, module, words)
    if module is not None:
        raise ParseError(f"{path}: module {module} has no endmodule")
    return modules, instances


def parse_instances(path, module, words):
    master = plain(words[0])
    index = 1
    if index < len(words) and words[index] == "#":
        index = skip_group(path, words, index + 1, "(", ")")
    found = []
    while True:
        if index >= len(words):
            raise ParseError(f"{path}: cannot read instance of {master} in {module}: {' '.join(words[:8])}")
        name = plain(words[index])
        index += 1
        if index < len(words) and words[index] == "[":
            index = skip_group(path, words, index, "[", "]")
        if index >= len(words) or words[index] != "(":
            raise ParseError(f"{path}: cannot read instance {name} of {master} in {module}")
        index = skip_group(path, words, index, "(", ")")
        found.append((master, name, module))
        if index == len(words):
            return found
        if words[index] != ",":
            raise ParseError(f"{path}: unexpected {words[index]!r} after instance {name} in {module}")
        index += 1


def skip_group(path, words, index, opening, closing):
    if index >= len(words) or words[index] != opening:
        raise ParseError(f"{path}: expected {opening!r} near {' '.join(words[:6])}")
    depth = 0
    while index < len(words):
        if words[index] == opening:
            depth += 1
        elif words[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError(f"{path}: unbalanced {opening!r} near {' '.join(words[:6])}")


def read_def(path):
    words = Path(path).read_text(errors="replace").split()
    try:
        start = words.index("COMPONENTS")
    except ValueError:
        raise ParseError(f"{path}: no COMPONENTS section")
    expected = int(words[start + 1])
    instances = []
    position = start + 3
    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1] == "COMPONENTS":
            break
        if word != "-":
            raise ParseError(f"{path}: unexpected {word!r} in COMPONENTS")
        name, master = words[position + 1], words[position + 2]
        instances.append((master, name, "COMPONENTS"))
        position = words.index(";", position) + 1
    else:
        raise ParseError(f"{path}: COMPONENTS section has no end")
    if len(instances) != expected:
        raise ParseError(f"{path}: COMPONENTS declares {expected} instances, {len(instances)} read")
    return set(), instances


def main():
    parser = argparse.ArgumentParser(
        description="Fail on any instance whose master is outside the approved cell list.",
        epilog="Modules of the given netlists count as hierarchy unless they carry a library cell's name. "
               "Exit status: 0 when every instance is approved, 1 when some are not, 2 when an input "
               "cannot be read or parsed.")
    parser.add_argument("--approved", required=True, help="approved cell list, one cell a line")
    parser.add_argument("--macro", action="append", default=[], help="an allowed macro master")
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) and DEF files (.def)")
    args = parser.parse_args()

    try:
        approved = {line.strip() for line in Path(args.approved).read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 2
    if not approved:
        print(f"check_cells: {args.approved} is empty", file=sys.stderr)
        return 2
    allowed = approved | set(args.macro)

    modules = set()
    instances = []
    for name in args.files:
        path = Path(name)
        try:
            if path.suffix == ".def":
                defined, found = read_def(path)
            elif path.suffix in (".v", ".sv"):
                defined, found = read_verilog(path)
            else:
                raise ParseError(f"{path}: neither a Verilog netlist nor a DEF file")
        except (OSError, ParseError, ValueError, IndexError) as error:
            print(f"check_cells: {error}", file=sys.stderr)
            return 2
        if not found:
            print(f"check_cells: {path}: no instances read", file=sys.stderr)
            return 2
        modules |= defined
        instances += [(master, instance, module, name) for master, instance, module in found]

    outside = {}
    cells = 0
    masters = set()
    for master, instance, module, name in instances:
        if master in modules and not master.startswith(LIBRARY_PREFIX):
            continue
        cells += 1
        masters.add(master)
        if master not in allowed:
            outside.setdefault(master, []).append(f"{name}: {module}/{instance}")

    if outside:
        count = sum(len(places) for places in outside.values())
        print(f"check_cells: {count} instances of {len(outside)} masters outside the approved list")
        for master in sorted(outside):
            places = outside[master]
            print(f"  {master}  {len(places)}  first at {places[0]}")
        return 1
    print(f"check_cells: {cells} instances of {len(masters)} masters in {len(args.files)} file{'s' if len(args.files) > 1 else ''}, all approved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
