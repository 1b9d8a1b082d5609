#!/usr/bin/env python3
"""Difference between the routed ECO's and sign-off's hold slack at the fast
corner, on sign-off's worst endpoints of one layout: the ECO's reading of the
final layout, and, where given, its reading when the repair was done."""

import argparse
import csv
import math
import sys


def read_slacks(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"hold_margin: cannot read {path}: {error.strerror}")
    if not rows or "endpoint" not in rows[0] or "slack_ps" not in rows[0]:
        sys.exit(f"hold_margin: {path} has no endpoint rows")
    slacks = {}
    for row in rows:
        try:
            slacks[row["endpoint"].replace("\\", "")] = float(row["slack_ps"])
        except ValueError:
            sys.exit(f"hold_margin: {path}: unreadable slack '{row['slack_ps']}'")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--repaired", help="the ECO's hold slack as its repair left it, before routing")
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    signoff = read_slacks(args.signoff)
    compare("final layout", read_slacks(args.eco), signoff, args.count)
    if args.repaired:
        compare("repair", read_slacks(args.repaired), signoff, args.count)


def compare(title, eco, signoff, count):
    worst = sorted(signoff.items(), key=lambda item: item[1])[:count]
    if len(worst) < count:
        sys.exit(f"hold_margin: sign-off timed {len(worst)} endpoints, fewer than {count}")

    # An endpoint beyond the ECO's list kept more slack there than the list
    # reaches in its group, so it is counted apart and left out of the figures.
    differences = []
    beyond = []
    for endpoint, slack in worst:
        if endpoint in eco:
            differences.append((eco[endpoint] - slack, endpoint, eco[endpoint], slack))
        else:
            beyond.append((slack, endpoint))
    if not differences:
        sys.exit("hold_margin: no endpoint of sign-off's list is in the ECO's list")
    differences.sort(reverse=True)
    values = sorted(item[0] for item in differences)

    def share(fraction):
        return values[min(len(values) - 1, int(fraction * len(values)))]

    print(f"hold_margin: ECO at the {title} against sign-off")
    print(f"hold_margin: {len(worst)} worst sign-off hold endpoints at the fast corner, "
          f"{len(differences)} in the ECO's list, {len(beyond)} beyond it")
    print(f"hold_margin: ECO minus sign-off slack, ps: least {values[0]:.2f}, median {share(0.5):.2f}, "
          f"90% {share(0.9):.2f}, 99% {share(0.99):.2f}, most {values[-1]:.2f}")
    print(f"{'difference':>10} {'ECO':>8} {'sign-off':>8}  endpoint")
    for difference, endpoint, eco_slack, slack in differences[:10]:
        print(f"{difference:10.2f} {eco_slack:8.2f} {slack:8.2f}  {endpoint}")
    for slack, endpoint in beyond[:5]:
        print(f"{'beyond':>10} {'':>8} {slack:8.2f}  {endpoint}")
    worst_slack = worst[0][1]
    print(f"hold_margin: sign-off's worst hold slack {worst_slack:.2f} ps at {worst[0][0]}")
    print(f"hold_margin: largest difference rounded up: {math.ceil(values[-1])} ps")
    print()


if __name__ == "__main__":
    main()
