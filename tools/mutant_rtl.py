#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shutil
import sys
from pathlib import Path

# source edits of sign-off mutants, by number in the default draw: text on the recorded line, and its replacement
# 103 is a mutant that changes an output, for the check's bad input.
EDITS = {
    13: ("fit_busy ? curve_write :", "fit_busy ? ~curve_write :"),
    20: ("difference < 0 ? 6'd0 :", "difference < 0 ? 6'd4 :"),
    103: ("assign frame_ok = nx_ok", "assign frame_ok = 1'b1 | nx_ok"),
}

PLACE = re.compile(r"(?P<file>[\w./-]+\.s?v):(?P<line>\d+): (?P<text>.*)")


class MutantError(Exception):
    pass


def record(path, number):
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("number") == str(number):
                return row
    raise MutantError(f"{path} has no mutant {number}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the RTL with one sign-off mutant in it.")
    parser.add_argument("--record", required=True, help="mutants.csv of a sign-off run")
    parser.add_argument("--number", required=True, type=int)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy")
    args = parser.parse_args()

    if args.number not in EDITS:
        raise MutantError(f"no source edit is known for mutant {args.number}")
    old, new = EDITS[args.number]

    # the recorded place and expression must still match the source
    row = record(args.record, args.number)
    place = PLACE.match(row.get("change", ""))
    if not place:
        raise MutantError(f"mutant {args.number}: change not read: {row.get('change')}")
    source = place.group("file")
    line_number = int(place.group("line"))
    quoted = re.findall(r"'([^']*(?:'[bdh][^']*)*)'", place.group("text"))
    if not any(old in expression or expression in old for expression in quoted):
        raise MutantError(f"mutant {args.number}: the record does not quote '{old}'")

    design = json.loads(Path(args.design).read_text())
    files = design["files"]
    if source not in files:
        raise MutantError(f"mutant {args.number}: {source} is not a design file")
    lines = Path(source).read_text().splitlines(keepends=True)
    if line_number > len(lines) or lines[line_number - 1].count(old) != 1:
        raise MutantError(f"mutant {args.number}: {source}:{line_number} does not hold '{old}' once")

    # copy, edit and list
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    copied = []
    for name in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
        copied.append(str(target))
    lines[line_number - 1] = lines[line_number - 1].replace(old, new)
    (out / source).write_text("".join(lines))
    (out / "files.txt").write_text("\n".join(copied) + "\n")
    print(f"mutant {args.number}: {source}:{line_number}: '{old}' to '{new}'")


if __name__ == "__main__":
    try:
        main()
    except (MutantError, OSError, KeyError, ValueError) as error:
        sys.exit(f"mutant_rtl: {error}")
