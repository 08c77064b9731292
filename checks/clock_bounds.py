#!/usr/bin/env python3
"""Holds the partitions' clk pin edges and the scan_out least delay to bounds.

Usage: checks/clock_bounds.py BUDGET_SET.txt BOUNDS

BUDGET_SET.txt is an output of checks/budget_compare.py. BOUNDS lists, for
each corner, the earliest allowed early edge and the latest allowed late
edge of the clk pins, and the least allowed scan_out least delay, as
"SS:305:368.2 TT:240:289.3 FF:205:244.3 scan_out:-29.2" (ps). Exits 1 on a
figure outside its bound, and 2 on a missing corner or an unread line.
"""
import re
import sys

BRACKET = re.compile(r"^clk pin (\w+): ([-0-9.]+) \(.*\) to ([-0-9.]+) ps \(.*\) against .*$")
SCAN_OUT = re.compile(r"^scan_out output\s+\S+%\s+\S+%\s+\w+\s+([-0-9.]+)\s+\S+\s+\w+\s")

if len(sys.argv) != 3:
    print("FAIL clock bounds: usage: clock_bounds.py BUDGET_SET.txt BOUNDS")
    sys.exit(2)

pins = {}
scan_out = None
bounds = sys.argv[2].split()
for entry in bounds:
    fields = entry.split(":")
    if fields[0] == "scan_out" and len(fields) == 2:
        scan_out = float(fields[1])
    elif len(fields) == 3:
        pins[fields[0]] = (float(fields[1]), float(fields[2]))
    else:
        print(f"FAIL clock bounds: cannot read bound '{entry}'")
        sys.exit(2)
if not pins or scan_out is None:
    print("FAIL clock bounds: the bounds name no corner or no scan_out delay")
    sys.exit(2)

try:
    lines = open(sys.argv[1]).read().splitlines()
except OSError as error:
    print(f"FAIL clock bounds: {error}")
    sys.exit(2)

edges = {}
least = None
for line in lines:
    match = BRACKET.match(line)
    if match:
        edges[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    match = SCAN_OUT.match(line)
    if match:
        least = float(match.group(1))

outside = 0
for corner, (earliest, latest) in pins.items():
    if corner not in edges:
        print(f"FAIL clock bounds: no clk pin line for {corner} in {sys.argv[1]}")
        sys.exit(2)
    early, late = edges[corner]
    if early < earliest or late > latest:
        print(f"FAIL clk pin {corner}: {early} to {late} ps, bounds {earliest} to {latest} ps")
        outside += 1
    else:
        print(f"clk pin {corner}: {early} to {late} ps within {earliest} to {latest} ps")
if least is None:
    print(f"FAIL clock bounds: no scan_out line in {sys.argv[1]}")
    sys.exit(2)
if least < scan_out:
    print(f"FAIL scan_out least delay: {least} ps, bound {scan_out} ps")
    outside += 1
else:
    print(f"scan_out least delay: {least} ps, at or above {scan_out} ps")
if outside:
    print(f"FAIL clock bounds: {outside} figures outside their bounds")
    sys.exit(1)
print("pass clock bounds")
