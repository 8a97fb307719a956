#!/usr/bin/env python3
"""Damages a built netlist or DEF in place, a deliberate test bug for each fault in signoff/ame.toml."""
import re
import sys

# Fault name: what to change, the section it is limited to, and how many times
# (0 for every match)
FAULTS = {
    # One SI pin tied low, which cuts its chain there
    "cut-chain": (r"\.SI\([^)]*\)", ".SI(1'b0)", None, 1),
    # The first scan flop's SE tied low, so it captures D while the chain shifts
    "scan-enable-low": (r"\.SE\([^)]*\)(\s*,\s*\.SI\()", r".SE(1'b0)\1", None, 1),
    # Every LVT cell renamed to its SLVT twin
    "all-slvt": (r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", ("COMPONENTS", "END COMPONENTS"), 0),
    # One signal wire moved from M7 to M8
    "above-m7": (r"\bNEW M7 \(", "NEW M8 (", ("NETS", "END NETS"), 1),
}

if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
    sys.exit(f"usage: plant.py {{{'|'.join(FAULTS)}}} FILE")
fault, path = sys.argv[1:]
pattern, replacement, section, count = FAULTS[fault]

with open(path) as stream:
    text = stream.read()

start, end = 0, len(text)
if section:
    start = re.search(rf"^{section[0]}\s", text, re.MULTILINE).start()
    end = re.search(rf"^{section[1]}\b", text[start:], re.MULTILINE).start() + start

damaged, changes = re.subn(pattern, replacement, text[start:end], count=count)
if changes == 0:
    sys.exit(f"plant.py: {fault} found nothing to change in {path}")

with open(path, "w") as stream:
    stream.write(text[:start] + damaged + text[end:])
print(f"plant.py: {fault}, {changes} changes in {path}")
