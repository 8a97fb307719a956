#!/usr/bin/env python3
"""Views with a pin on the wrong edge and an arc over its budget: bad_views.py VIEWS_DIR OUT_DIR"""
import re
import shutil
import sys
from pathlib import Path

MOVED_PIN = "fill_valid"
SLOW_PIN = "job_valid"
EXTRA_PS = 500.0

views, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name in ["ame.lef", "ame_slow.lib", "ame_fast.lib", "ame_slow_latency.txt", "ame_fast_latency.txt"]:
    shutil.copy(views / name, out / name)

# Pin on the east edge, halfway up
lef = (out / "ame.lef").read_text()
width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", lef).groups())
start = lef.index(f"  PIN {MOVED_PIN}\n")
end = lef.index(f"  END {MOVED_PIN}\n", start)
east = f"RECT  {width - 0.096:.3f} {height / 2:.3f} {width:.3f} {height / 2 + 0.024:.3f} ;"
pin, count = re.subn(r"RECT [^;]*;", east, lef[start:end])
assert count == 1, f"{MOVED_PIN} has {count} shapes"
(out / "ame.lef").write_text(lef[:start] + pin + lef[end:])

# Setup tables of one input, each value longer
lib = (out / "ame_slow.lib").read_text()
start = lib.index(f'    pin("{SLOW_PIN}") {{')
end = lib.index('\n    pin("', start + 1)
arcs = lib[start:end].split("timing() {")
changed = 0
for index, arc in enumerate(arcs):
    if "timing_type : setup_rising;" in arc:
        arcs[index] = re.sub(
            r'values\(([^)]*)\)',
            lambda table: re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + EXTRA_PS:g}",
                                 table.group()),
            arc)
        changed += 1
assert changed == 1, f"{SLOW_PIN} has {changed} setup arcs"
(out / "ame_slow.lib").write_text(lib[:start] + "timing() {".join(arcs) + lib[end:])
print(f"{out}: {MOVED_PIN} moved to the east edge, {SLOW_PIN} setup {EXTRA_PS:g} ps longer at slow")
