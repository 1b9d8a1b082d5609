#!/usr/bin/env python3
"""Corner ratios of the kit's scan flop, as derates for the typical-only macro."""
import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path

CORNERS = ("TT", "SS", "FF")
FLAVOURS = ("SRAM", "RVT", "LVT")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise SystemExit(f"macro_derates: no cell {cell}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise SystemExit(f"macro_derates: cell {cell} does not close")


def pin_body(cell_text, pin):
    match = re.search(r"\bpin \(" + re.escape(pin) + r"\)", cell_text)
    if not match:
        raise SystemExit(f"macro_derates: no pin {pin}")
    depth = 0
    for index in range(cell_text.index("{", match.start()), len(cell_text)):
        if cell_text[index] == "{":
            depth += 1
        elif cell_text[index] == "}":
            depth -= 1
            if depth == 0:
                return cell_text[match.start():index]
    raise SystemExit(f"macro_derates: pin {pin} does not close")


def tables(pin_text, timing_type, names):
    found = {}
    for block in re.split(r"\btiming \(\)", pin_text)[1:]:
        kind = re.search(r"timing_type : (\w+);", block)
        if not kind or kind.group(1) != timing_type:
            continue
        for name in names:
            table = re.search(name + r" \(\w+\) \{.*?values \((.*?)\);", block, re.S)
            if table:
                rows = re.findall(r'"([^"]*)"', table.group(1))
                found.setdefault(name, []).append([[float(v) for v in row.split(",")] for row in rows])
    missing = [name for name in names if name not in found]
    if missing:
        raise SystemExit(f"macro_derates: no {timing_type} table {missing}")
    return found


def figures(text, cell, row, column):
    body = cell_body(text, cell)
    delay = tables(pin_body(body, "QN"), "rising_edge", ["cell_rise", "cell_fall"])
    setup = tables(pin_body(body, "D"), "setup_rising", ["rise_constraint", "fall_constraint"])
    clock_to_q = statistics.mean(t[row][column] for name in delay for t in delay[name])
    setup_time = statistics.mean(t[row][row] for name in setup for t in setup[name])
    return clock_to_q, setup_time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_{suffix}")
    parser.add_argument("--row", type=int, default=2, help="clock and data transition index (20 ps)")
    parser.add_argument("--column", type=int, default=2, help="load index (2.88 fF)")
    args = parser.parse_args()

    suffix = {"SRAM": "SRAM", "RVT": "R", "LVT": "L"}
    late = []
    early = []
    print(f"{'flavour':8} {'figure':11} {'TT ps':>8} {'SS ps':>8} {'FF ps':>8} {'SS/TT':>6} {'FF/TT':>6}")
    for flavour in FLAVOURS:
        values = {}
        for corner in CORNERS:
            paths = sorted(args.lib_dir.glob(f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib*"))
            if len(paths) != 1:
                raise SystemExit(f"macro_derates: {len(paths)} SEQ libraries for {flavour} {corner}")
            text = read_text(paths[0])
            values[corner] = figures(text, args.cell.format(suffix=suffix[flavour]), args.row, args.column)
        for index, name in enumerate(("clock-to-Q", "setup")):
            tt, ss, ff = (values[corner][index] for corner in CORNERS)
            late.append(ss / tt)
            early.append(ff / tt)
            print(f"{flavour:8} {name:11} {tt:8.2f} {ss:8.2f} {ff:8.2f} {ss / tt:6.3f} {ff / tt:6.3f}")
    print(f"late derate  {max(late):.3f}  (largest SS/TT)")
    print(f"early derate {min(early):.3f}  (smallest FF/TT)")


if __name__ == "__main__":
    sys.exit(main())
