#!/usr/bin/env python3
# deliberate test bug: puts one input of a spare that the change took back on
# its cluster's tie net in a copy of a DEF, so that the spare report must fail.
# Usage: spare_retie.py DEF COPY

import re
import sys
from pathlib import Path

SPARE = "spare_ingress_01_nand2x1_0"
PIN = "B"
TIE_NET = "spare_ingress_01_low"

text = Path(sys.argv[1]).read_text()
pin = f"( {SPARE} {PIN} )"
owner = re.search(r"^\s*- (\S+) [^;]*?" + re.escape(pin) + r"[^;]*;", text, re.MULTILINE)
tie = re.search(r"^\s*- " + TIE_NET + r" ", text, re.MULTILINE)
if not owner or not tie:
    sys.exit(f"spare_retie: {SPARE}/{PIN} or {TIE_NET} is not in {sys.argv[1]}")
if owner.group(1) == TIE_NET:
    sys.exit(f"spare_retie: {SPARE}/{PIN} is on its tie net already")
entry = owner.group(0)
text = text.replace(entry, entry.replace(pin + " ", "", 1), 1)
text = re.sub(r"(^\s*- " + TIE_NET + r" )", r"\g<1>" + pin.replace("\\", r"\\") + " ", text, count=1, flags=re.MULTILINE)
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(text)
