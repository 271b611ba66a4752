#!/usr/bin/env python3
"""Setup endpoints by slack band and unit, from a sign-off timing table."""

import argparse
import collections
import sys

BANDS = [(None, 0.0), (0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, None)]


def band_name(low, high):
    if low is None:
        return f"< {high:g}"
    if high is None:
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def band_of(slack):
    for low, high in BANDS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return band_name(low, high)
    raise ValueError(slack)


def unit_of(endpoint):
    name = endpoint.split("/")[0]
    if "." not in name:
        return "ports"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    args = parser.parse_args()

    counts = collections.defaultdict(collections.Counter)
    worst = {}
    rows = 0
    with open(args.table) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            if len(fields) < 7:
                sys.exit(f"slack_bands: short setup line: {line.strip()}")
            slack = float(fields[4])
            unit = unit_of(fields[5])
            counts[unit][band_of(slack)] += 1
            worst[unit] = min(worst.get(unit, slack), slack)
            rows += 1
    if not rows:
        sys.exit(f"slack_bands: no setup endpoints in {args.table}")

    names = [band_name(low, high) for low, high in BANDS]
    width = max(len(unit) for unit in counts) + 2
    print(f"setup endpoints by slack (ns) and unit, {rows} in all, from {args.table}")
    print("unit".ljust(width) + "".join(name.rjust(12) for name in names) + "worst".rjust(10))
    for unit in sorted(counts, key=lambda key: worst[key]):
        print(unit.ljust(width) + "".join(str(counts[unit][name]).rjust(12) for name in names)
              + f"{worst[unit]:10.3f}")
    total = collections.Counter()
    for unit_counts in counts.values():
        total.update(unit_counts)
    print("all".ljust(width) + "".join(str(total[name]).rjust(12) for name in names)
          + f"{min(worst.values()):10.3f}")


if __name__ == "__main__":
    main()
