#!/usr/bin/env python3
"""Sum the subblock-0 flag probe over the simulation logs of make flag-probe.

Every log must hold exactly one line 'PROBE checks N misses M'; a log without
it, or with more than one, fails the probe, as does a total of no checks. With
--expect-misses (the run on a planted wrong flag) the probe passes only if it
found misses; otherwise only if it found none.
"""
import argparse
import re
import sys

LINE = re.compile(r"^PROBE checks (\d+) misses (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--expect-misses", action="store_true")
    args = parser.parse_args()

    checks = misses = 0
    broken = []
    for path in args.logs:
        with open(path, encoding="utf-8", errors="replace") as log:
            found = [LINE.match(line) for line in log]
        found = [match for match in found if match]
        if len(found) != 1:
            broken.append(f"{path}: {len(found)} probe lines")
            continue
        checks += int(found[0].group(1))
        misses += int(found[0].group(2))

    print(f"flag probe: {len(args.logs)} runs, {checks} slot checks, {misses} misses")
    for line in broken:
        print(f"  no result: {line}")
    if broken or checks == 0:
        print("FLAG PROBE FAIL: a run gave no probe result")
        return 1
    if args.expect_misses and misses == 0:
        print("FLAG PROBE FAIL: the planted wrong flag was not seen")
        return 1
    if not args.expect_misses and misses:
        print("FLAG PROBE FAIL: a flag differs from its subblock number")
        return 1
    print("FLAG PROBE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
