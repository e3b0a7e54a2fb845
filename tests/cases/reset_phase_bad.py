#!/usr/bin/env python3
"""Faulty doorbell FIFO for the reset phase sweep"""

import re
import shutil
import sys
from pathlib import Path

# Usage: reset_phase_bad.py RTL_DIR OUT_DIR
source, target = (Path(arg) for arg in sys.argv[1:3])
shutil.copytree(source, target)

# Let the lost-words logic take the hold before its synchronizer
path = target / "nqe_db_rx.sv"
text = path.read_text()
edits = [
    (r"(\n\s*logic\s+hold_seen_q;)", r"\1\n  logic       core_hold_q;"),
    (r"(\n(\s*)hold_seen_q <= hold_seen;)", r"\1\n\2core_hold_q <= core_hold;"),
    (r"assign lost_start = hold_seen && !hold_seen_q;", "assign lost_start = core_hold && !core_hold_q;"),
]
for pattern, replacement in edits:
    text, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"reset_phase_bad: {pattern} matched {count} times in {path}")
path.write_text(text)
print(f"reset_phase_bad: {path} takes the lost-words hold unsynchronized")
