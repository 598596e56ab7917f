#!/usr/bin/env python3
"""Compare the total capacitance of each net between two SPEF files."""
import argparse
import re
import statistics
import sys


def read_totals(path):
    names = {}
    totals = {}
    divider = "/"
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            if section == "names" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"spef_compare: unread line in {path}: {line.strip()}")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if divider != "/":
                    name = name.replace(divider, "/")
                totals[name] = float(fields[2])
    if not totals:
        raise SystemExit(f"spef_compare: no nets in {path}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow")
    parser.add_argument("reference")
    parser.add_argument("--min-cap", type=float, default=1e-3, help="nets under this total (pF) are left out of the ratios")
    parser.add_argument("--show", type=int, default=5)
    parser.add_argument("--max-spread", type=float, help="fail when a ratio lies further than this from 1")
    args = parser.parse_args()

    flow = read_totals(args.flow)
    reference = read_totals(args.reference)
    common = sorted(set(flow) & set(reference))
    only_flow = len(set(flow) - set(reference))
    only_reference = len(set(reference) - set(flow))
    ratios = []
    for name in common:
        if reference[name] >= args.min_cap:
            ratios.append((flow[name] / reference[name], name))
    if not ratios:
        raise SystemExit("spef_compare: no net to compare")
    ratios.sort()
    values = [ratio for ratio, _ in ratios]
    quantiles = statistics.quantiles(values, n=100)
    print(f"nets in both {len(common)}, only in {args.flow} {only_flow}, only in {args.reference} {only_reference}")
    print(f"nets compared (reference total >= {args.min_cap} pF) {len(ratios)}")
    print(f"ratio flow/reference: least {values[0]:.4f}, 1st percentile {quantiles[0]:.4f}, median {statistics.median(values):.4f}, "
          f"99th percentile {quantiles[98]:.4f}, largest {values[-1]:.4f}")
    total_flow = sum(flow[name] for name in common)
    total_reference = sum(reference[name] for name in common)
    print(f"total over common nets: flow {total_flow:.3f} pF, reference {total_reference:.3f} pF, ratio {total_flow / total_reference:.4f}")
    for ratio, name in ratios[:args.show] + ratios[-args.show:]:
        print(f"  {ratio:7.4f}  {name}  flow {flow[name]:.5f} pF  reference {reference[name]:.5f} pF")
    if args.max_spread is not None:
        spread = max(abs(values[0] - 1.0), abs(values[-1] - 1.0))
        if spread > args.max_spread:
            print(f"spef_compare: ratios spread {spread:.4f} from 1, over {args.max_spread}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
