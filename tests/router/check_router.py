#!/usr/bin/env python3
"""Holds a routed level to its router's own findings: no design-rule violation and no
wiring fault (open, dead end, ring or joint) in the final database.

    check_router.py LEVEL FINAL_LOG DRC_REPORT [STAGE]

FINAL_LOG is the final stage's log, DRC_REPORT the router's report of its last check, and
STAGE the name with which that stage prints its count ("final" unless given; the slice's
closing stage prints "close"). The final stage checks the routed database again after
fill: the router's report of that check must exist and list no violation, and the
stage's count of wiring faults must read 0, once. A missing file or count, or a count
that appears twice, fails the check.
"""
import re
import sys


def fail(level, message):
    print(f"FAIL router/{level}: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    level, log_path, report_path = sys.argv[1:4]
    stage = sys.argv[4] if len(sys.argv) == 5 else "final"
    try:
        log = open(log_path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(level, f"no final log: {error}")
    try:
        report = open(report_path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        fail(level, f"no router report: {error}")

    faults = re.findall(rf"^{re.escape(stage)}: (\d+) wiring faults$", log, re.MULTILINE)
    if len(faults) != 1:
        fail(level, f"{len(faults)} counts of wiring faults in {log_path}, expected 1")
    listed = len(re.findall(r"^\s*violation type:", report, re.MULTILINE))
    problems = []
    if listed != 0:
        problems.append(f"{report_path} lists {listed} violations")
    if int(faults[0]) != 0:
        problems.append(f"{faults[0]} wiring faults")
    if problems:
        fail(level, "; ".join(problems))
    print(f"PASS router/{level}: 0 router violations and 0 wiring faults in the final database")


if __name__ == "__main__":
    main()
