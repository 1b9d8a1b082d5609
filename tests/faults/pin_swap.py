#!/usr/bin/env python3
# deliberate test bug: swaps the positions of in_data[0] and in_data[1] in a
# copy of the pin table, as a table written in the wrong bit order would, so
# that the views check must fail against the LEF.
# Usage: pin_swap.py PINS COPY

import sys
from pathlib import Path

lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)
rows = {line.split(",", 1)[0]: index for index, line in enumerate(lines) if not line.startswith("#")}
if "in_data[0]" not in rows or "in_data[1]" not in rows:
    sys.exit(f"pin_swap: in_data[0] or in_data[1] is not in {sys.argv[1]}")

first, second = (lines[rows[name]].split(",") for name in ("in_data[0]", "in_data[1]"))
first[4:6], second[4:6] = second[4:6], first[4:6]
lines[rows["in_data[0]"]], lines[rows["in_data[1]"]] = ",".join(first), ",".join(second)
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text("".join(lines))
