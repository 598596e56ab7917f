#!/usr/bin/env python3
import argparse
import difflib
import re
import sys

ANTENNA = re.compile(r"^\s*ANTENNA\w+\s")


def main():
    parser = argparse.ArgumentParser(description="Hold a block abstract equal to the chip's, antenna figures aside.")
    parser.add_argument("committed")
    parser.add_argument("built")
    args = parser.parse_args()

    with open(args.committed) as handle:
        committed = handle.read().splitlines()
    with open(args.built) as handle:
        built = handle.read().splitlines()
    if not any(line.startswith("MACRO ") for line in committed) or not any(line.startswith("MACRO ") for line in built):
        print("abstract_check: FAIL, a file holds no MACRO")
        return 1

    frame_committed = [line for line in committed if not ANTENNA.match(line)]
    frame_built = [line for line in built if not ANTENNA.match(line)]
    antenna = sum(1 for line in difflib.unified_diff([line for line in committed if ANTENNA.match(line)],
                                                     [line for line in built if ANTENNA.match(line)], lineterm="", n=0)
                  if line[:1] == "+" and not line.startswith("+++"))
    differences = [line for line in difflib.unified_diff(frame_committed, frame_built, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
    print(f"abstract_check: {len(frame_committed)} lines of outline, pins, straps and obstructions compared, "
          f"{len(differences)} differ; {antenna} antenna lines of the built abstract differ")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print("abstract_check: FAIL")
        return 1
    print("abstract_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
