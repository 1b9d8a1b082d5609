#!/usr/bin/env python3
"""Set the lane count and top name of a derivative in a patched copy of the sources."""

import argparse
import re
import sys
from pathlib import Path

# file, pattern and replacement; each pattern must match exactly once
EDITS = [
    ("rtl/bfe.sv", r"^module bfe #\(", "module {top} #("),
    ("rtl/bfe.sv", r"^(  parameter int LANES = )10$", r"\g<1>{lanes}"),
    ("tb/bfe_tb.sv", r"^(  localparam int LANES = )10;$", r"\g<1>{lanes};"),
    ("tb/bfe_tb.sv", r"^  bfe dut \($", "  {top} dut ("),
    ("tests/xcheck/bfe_xcheck_tb.sv", r"^  bfe dut \($", "  {top} dut ("),
    ("tests/scan/bfe_scan_tb.sv", r"^  bfe dut \($", "  {top} dut ("),
    ("model/gen_cases.py", r"^(LANES = )10$", r"\g<1>{lanes}"),
]


def fail(message):
    print(f"level_sources: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("source", type=Path)
    args = parser.parse_args()

    if not 8 <= args.lanes <= 14:
        fail(f"{args.lanes} lanes is outside 8 to 14")
    if not re.fullmatch(r"bfe\w*", args.top):
        fail(f"top {args.top} is not a bfe level")

    for name, pattern, replacement in EDITS:
        path = args.source / name
        if not path.is_file():
            fail(f"cannot read {path}")
        text = path.read_text()
        replacement = replacement.format(top=args.top, lanes=args.lanes)
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            fail(f"{name}: '{pattern}' matched {count} times, not once")
        path.write_text(text)

    # the top's file takes the top's name
    top_file = args.source / "rtl" / f"{args.top}.sv"
    (args.source / "rtl" / "bfe.sv").rename(top_file)
    print(f"level_sources: {args.source} at {args.lanes} lanes, top {args.top}")


if __name__ == "__main__":
    main()
