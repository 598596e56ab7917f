#!/usr/bin/env python3
"""Write a block abstract without the antenna figures of its pins, every other line unchanged."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')
SHAPES = {"RECT", "POLYGON", "PATH", "VIA"}
BARE_END = {"PORT", "OBS", "DENSITY"}


class AbstractError(Exception):
    pass


def tokens(lines):
    for number, line in enumerate(lines, 1):
        for word in TOKEN.findall(line):
            if word.startswith("#"):
                break
            yield number, word


def antenna_lines(lines, path):
    """Line numbers of the pins' ANTENNA statements, after a check that the file is a complete abstract."""
    stream = list(tokens(lines))
    stack = []
    macros = []
    dropped = set()
    owners = {}
    index = 0

    def where(position):
        return f"{path} line {stream[position][0]}" if position < len(stream) else f"{path} at its end"

    def name_after(position):
        if position + 1 >= len(stream) or stream[position + 1][1] == ";":
            raise AbstractError(f"{where(position)}: {stream[position][1]} without a name")
        return stream[position + 1][1]

    while index < len(stream):
        line, word = stream[index]
        top = stack[-1] if stack else None
        kind = top["kind"] if top else None
        owners.setdefault(line, set()).add(index)

        if word == "END":
            if kind in BARE_END:
                if kind == "PORT" and not top["shapes"]:
                    raise AbstractError(f"{where(index)}: a PORT of pin {stack[-2]['name']} holds no shape")
                stack.pop()
                index += 1
                continue
            name = name_after(index)
            owners.setdefault(stream[index + 1][0], set()).add(index)
            if kind is None and name == "LIBRARY":
                if index + 2 < len(stream):
                    raise AbstractError(f"{where(index + 2)}: text after END LIBRARY")
                index += 2
                continue
            if top is None or name != top["name"]:
                expected = top["name"] if top else "nothing"
                raise AbstractError(f"{where(index)}: END {name} where {expected} is open")
            if kind == "PIN" and not top["ports"]:
                raise AbstractError(f"{where(index)}: pin {name} has no PORT")
            if kind == "MACRO" and not top["pins"]:
                raise AbstractError(f"{where(index)}: macro {name} has no PIN")
            stack.pop()
            index += 2
            continue

        opened = None
        if kind is None and word == "MACRO":
            opened = {"kind": "MACRO", "name": name_after(index), "pins": 0}
            macros.append(opened["name"])
        elif kind is None and word in ("UNITS", "PROPERTYDEFINITIONS"):
            opened = {"kind": word, "name": word}
        elif kind == "MACRO" and word == "PIN":
            opened = {"kind": "PIN", "name": name_after(index), "ports": 0}
            top["pins"] += 1
        elif kind == "MACRO" and word in ("OBS", "DENSITY"):
            opened = {"kind": word, "name": word}
        elif kind == "PIN" and word == "PORT":
            opened = {"kind": "PORT", "name": word, "shapes": 0}
            top["ports"] += 1
        elif kind is None and word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SPACING", "BEGINEXT"):
            raise AbstractError(f"{where(index)}: {word} belongs to a technology LEF, not a block abstract")
        if opened:
            if opened["kind"] in ("MACRO", "PIN"):
                owners.setdefault(stream[index + 1][0], set()).add(index)
                index += 1
            stack.append(opened)
            index += 1
            continue

        # a statement runs to its semicolon, over as many lines as it takes
        start = index
        while index < len(stream) and stream[index][1] != ";":
            owners.setdefault(stream[index][0], set()).add(start)
            index += 1
        if index == len(stream):
            raise AbstractError(f"{where(start)}: {word} statement without its semicolon")
        owners.setdefault(stream[index][0], set()).add(start)
        if kind == "PORT" and word in SHAPES:
            top["shapes"] += 1
        if kind == "PIN" and word.startswith("ANTENNA"):
            dropped.update(range(line, stream[index][0] + 1))
        index += 1

    if stack:
        block = stack[-1]
        title = block["kind"] if block["kind"] == block["name"] else f"{block['kind']} {block['name']}"
        raise AbstractError(f"{path}: {title} is not closed")
    if not macros:
        raise AbstractError(f"{path}: no MACRO")

    # an antenna statement is dropped by whole lines, so it must stand on lines of its own
    for line in sorted(dropped):
        others = {start for start in owners.get(line, set()) if not stream[start][1].startswith("ANTENNA")}
        if others or any(word.startswith("#") for word in TOKEN.findall(lines[line - 1])):
            raise AbstractError(f"{path} line {line}: an antenna statement shares its line with other text")
    return macros, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef, "rb") as handle:
            text = handle.read().decode("utf-8")
        lines = text.splitlines(keepends=True)
        macros, dropped = antenna_lines(lines, args.lef)
    except (AbstractError, OSError, UnicodeDecodeError) as error:
        print(f"abstract_view: {error}", file=sys.stderr)
        return 1

    kept = "".join(line for number, line in enumerate(lines, 1) if number not in dropped)
    partial = f"{args.out}.partial"
    with open(partial, "wb") as handle:
        handle.write(kept.encode("utf-8"))
    os.replace(partial, args.out)
    print(f"abstract_view: {len(dropped)} antenna lines of {len(lines)} dropped from macro {' '.join(macros)}, "
          f"{args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
