#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--drop-port", action="append", required=True)
parser.add_argument("--rename", action="append", default=[], metavar="CELL=REGISTER",
                    help="a register of the layout under the name of its register in the RTL")
parser.add_argument("netlist")
parser.add_argument("copy")
args = parser.parse_args()

text = Path(args.netlist).read_text()
header = re.search(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.DOTALL)
if not header:
    sys.exit(f"functional_netlist: no module in {args.netlist}")
ports = [port.strip() for port in header.group(2).split(",")]

for name in args.drop_port:
    if name not in ports:
        sys.exit(f"functional_netlist: {header.group(1)} has no port {name}")
    ports.remove(name)

    # the output becomes an internal wire, so that its drivers stay
    declaration = re.compile(rf"^(\s*)output(\s*(?:\[[^\]]*\])?\s*{re.escape(name)}\s*;)", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"functional_netlist: {name} is not declared as an output")

# A metal-only change takes spare flops under their base-layer names, so the
# equivalence check is told which register of the RTL each one holds.
for pair in args.rename:
    cell, _, register = pair.partition("=")
    if not cell or not register:
        sys.exit(f"functional_netlist: --rename wants CELL=REGISTER, not {pair}")
    escaped = "\\" + register + " " if re.search(r"[^\w]", register) else register + " "
    if re.search(r"^\s*\S+\s+" + re.escape(escaped.rstrip()) + r"\s*\(", text, re.MULTILINE):
        sys.exit(f"functional_netlist: {register} is in {args.netlist} already")
    instance = re.compile(r"^(\s*\S+\s+)" + re.escape(cell) + r"(\s*\()", re.MULTILINE)
    text, count = instance.subn(lambda match: match.group(1) + escaped + match.group(2).lstrip(), text)
    if count != 1:
        sys.exit(f"functional_netlist: {cell} is {count} cells of {args.netlist}, not one")

start, end = header.span(2)
text = text[:start] + ",\n    ".join(ports) + text[end:]
Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
Path(args.copy).write_text(text)
