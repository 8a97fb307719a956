#!/usr/bin/env python3
"""Views with a pin on the wrong edge, arcs over their budget and an output without arcs: bad_views.py VIEWS_DIR OUT_DIR"""
import re
import shutil
import sys
from pathlib import Path

MOVED_PIN = "fill_valid"
SLOW_PIN = "job_valid"
EXTRA_PS = 500.0
SHIFT_HOLD_PIN = "scan_in[8]"
SHIFT_EXTRA_PS = 50.0
SHIFT_BARE_PIN = "scan_out[3]"

views, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
for name in ["ame.lef", "ame_slow.lib", "ame_fast.lib", "ame_slow_latency.txt", "ame_fast_latency.txt",
             "ame_shift_slow.lib", "ame_shift_fast.lib"]:
    shutil.copy(views / name, out / name)


def pin_span(lib, pin):
    start = lib.index(f'    pin("{pin}") {{')
    return start, lib.index('\n    pin("', start + 1)


def lengthen(lib, pin, timing_type, extra):
    """Every value of the pin's arcs of one type, longer by extra ps"""
    start, end = pin_span(lib, pin)
    arcs = lib[start:end].split("timing() {")
    changed = 0
    for index, arc in enumerate(arcs):
        if f"timing_type : {timing_type};" in arc:
            arcs[index] = re.sub(
                r'values\(([^)]*)\)',
                lambda table: re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) + extra:g}",
                                     table.group()),
                arc)
            changed += 1
    assert changed == 1, f"{pin} has {changed} {timing_type} arcs"
    return lib[:start] + "timing() {".join(arcs) + lib[end:]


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
(out / "ame_slow.lib").write_text(lengthen(lib, SLOW_PIN, "setup_rising", EXTRA_PS))

# Shift: hold of the ring chain's input longer at fast, and a core chain's
# output without arcs at slow
lib = (out / "ame_shift_fast.lib").read_text()
(out / "ame_shift_fast.lib").write_text(lengthen(lib, SHIFT_HOLD_PIN, "hold_rising", SHIFT_EXTRA_PS))

lib = (out / "ame_shift_slow.lib").read_text()
start, end = pin_span(lib, SHIFT_BARE_PIN)
body, count = re.subn(r"\n      timing\(\) \{.*?\n      \}(?=\n)", "", lib[start:end], flags=re.S)
assert count > 0 and "timing()" not in body, f"{SHIFT_BARE_PIN} keeps arcs"
(out / "ame_shift_slow.lib").write_text(lib[:start] + body + lib[end:])

print(f"{out}: {MOVED_PIN} moved to the east edge, {SLOW_PIN} setup {EXTRA_PS:g} ps longer at slow,"
      f" {SHIFT_HOLD_PIN} hold {SHIFT_EXTRA_PS:g} ps longer at fast in shift,"
      f" {SHIFT_BARE_PIN} without arcs at slow in shift")
