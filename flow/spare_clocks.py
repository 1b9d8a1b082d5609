#!/usr/bin/env python3
"""Clock arrival of each spare flop against the function registers near it and
against its clock's mean, at each corner."""

import argparse
import csv
import sys
from collections import defaultdict

NEIGHBOURHOOD = 30.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals")
    args = parser.parse_args()

    try:
        with open(args.arrivals) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"spare_clocks: cannot read {args.arrivals}: {error.strerror}")
    if not rows:
        sys.exit(f"spare_clocks: {args.arrivals} has no registers")
    groups = defaultdict(list)
    for row in rows:
        groups[row["clock"], row["corner"]].append(
            (row["register"].replace("\\", ""), float(row["x_um"]), float(row["y_um"]), float(row["arrival_ps"])))

    spares_seen = 0
    for (clock, corner), registers in sorted(groups.items()):
        function = [item for item in registers if not item[0].startswith("spare_")]
        spares = [item for item in registers if item[0].startswith("spare_")]
        if not spares:
            continue
        spares_seen += len(spares)
        mean = sum(item[3] for item in function) / len(function)
        leads = []
        for name, x, y, arrival in spares:
            near = [item[3] for item in function if abs(item[1] - x) + abs(item[2] - y) <= NEIGHBOURHOOD]
            local = sum(near) / len(near) if near else mean
            leads.append((local - arrival, mean - arrival, name, len(near)))
        leads.sort()
        print(f"{clock} {corner}: {len(spares)} spare flops, mean of {len(function)} registers {mean:.1f} ps")
        print(f"  lead on the registers within {NEIGHBOURHOOD:.0f} um: least {leads[0][0]:.1f}, "
              f"most {leads[-1][0]:.1f} ps; on the mean: least {min(item[1] for item in leads):.1f}, "
              f"most {max(item[1] for item in leads):.1f} ps")
        for local, overall, name, count in leads[-3:]:
            print(f"  {name}: {local:.1f} ps before {count} registers near it, {overall:.1f} ps before the mean")
    if spares_seen == 0:
        sys.exit("spare_clocks: no spare flop among the registers")


if __name__ == "__main__":
    main()
