#!/usr/bin/env python3
import argparse
import re
import sys


def pending_rows(path, key):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                name, _, reason = line.partition(" ")
                if name.startswith(key + ":"):
                    rows[name[len(key) + 1:]] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser(description="Hold the clock report of the final layout against the release targets.")
    parser.add_argument("report", help="clock report at the slow corner")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--mean", type=float, required=True, help="largest mean insertion delay, ns")
    parser.add_argument("--skew", type=float, required=True, help="largest skew over the registers, ns")
    parser.add_argument("--port", type=float, required=True, help="largest port-register offset from the mean, ns")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", default="targets:clock")
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    clock = re.escape(args.clock)
    registers = re.search(rf"^\s+{clock}\s+\S+\s+\d+ registers\s+mean\s+([-0-9.]+)\s+least\s+[-0-9.]+\s+"
                          rf"largest\s+[-0-9.]+\s+skew\s+([-0-9.]+)\s*$", text, re.M)
    ports = re.search(rf"^\s+{clock}\s+\S+\s+\d+ port registers within ([-0-9.]+) of the register mean\s*$", text, re.M)
    if registers is None or ports is None:
        print(f"clock_targets: FAIL, {args.report} has no register or port-register line for {args.clock}")
        return 1

    figures = [("mean_insertion", float(registers.group(1)), args.mean),
               ("register_skew", float(registers.group(2)), args.skew),
               ("port_register_skew", float(ports.group(1)), args.port)]
    rows = pending_rows(args.pending, args.key)
    failed = 0
    opened = 0
    for item, value, limit in figures:
        met = value <= limit
        if met and item in rows:
            verdict = "FAIL (met, but listed as pending)"
            failed += 1
        elif met:
            verdict = "met"
        elif item in rows:
            verdict = f"OPEN ({rows[item]})"
            opened += 1
        else:
            verdict = "FAIL (missed and not listed)"
            failed += 1
        print(f"{item:20s} {value:7.3f} ns  target at most {limit:.3f} ns  {verdict}")
    verdict = "FAIL" if failed else ("OPEN" if opened else "PASS")
    print(f"clock_targets: {verdict}, {failed} of {len(figures)} failed, {opened} open and listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
