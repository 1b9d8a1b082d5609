#!/usr/bin/env python3
# deliberate test bug: takes one spare cell's input off its cluster's tie net
# in a copy of a DEF, so that the spare report must fail.
# Usage: spare_untie.py DEF COPY

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
tie_net = re.search(r"^\s*- (spare_\w+_low) .*?;", text, re.MULTILINE | re.DOTALL)
if not tie_net:
    sys.exit(f"spare_untie: no spare tie net in {sys.argv[1]}")
entry = tie_net.group(0)
load = re.search(r"\( (spare_\w+_(?:nand2|nor2)x1_\d+) A \) ", entry)
if not load:
    sys.exit(f"spare_untie: no gate input on {tie_net.group(1)}")
changed = entry.replace(load.group(0), "", 1)
text = text.replace(entry, changed, 1)
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text(text)
