#!/usr/bin/env python3
"""Holds a port budget comparison against an earlier release's.

Usage: checks/budget_kept.py BASE.txt NEW.txt

Both files are outputs of checks/budget_compare.py (BASE may also hold
this check's own lines, as a committed excerpt does). Every interface and
every clk bracket line of BASE must be in NEW, and each item that BASE
keeps ("ok", "inside") must stay kept. Items that BASE already misses are
printed with both figures but do not fail. Exits 1 on a budget newly
missed, and 2 on a file or line that cannot be read.
"""
import re
import sys

INTERFACE = re.compile(r"^(\w+ (?:input|output))\s+(\S+)%\s+(\S+)%\s+(\w+)\s+(\S+)\s+(\S+)\s+(\w+)\s")
BRACKET = re.compile(r"^clk pin (\w+): (\S+) \(.*\) to (\S+) ps \(.*\) against (\S+) to (\S+) ps, (\w+)$")


def read(path):
    items = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL budget kept: {error}")
        sys.exit(2)
    for line in lines:
        if line.startswith(("#", "interface", "FAIL port budget", "pass port budget", "missed before",
                            "pass budget kept")):
            continue
        match = INTERFACE.match(line)
        if match:
            name, share, _, share_state, least, _, least_state = match.groups()
            items[f"{name} share"] = (share_state == "ok", share)
            items[f"{name} least delay"] = (least_state == "ok", least)
            continue
        match = BRACKET.match(line)
        if match:
            corner, early, late, _, _, state = match.groups()
            items[f"clk pin {corner}"] = (state == "inside", f"{early} to {late}")
            continue
        print(f"FAIL budget kept: {path}: cannot read '{line}'")
        sys.exit(2)
    if not items:
        print(f"FAIL budget kept: {path} holds no budget")
        sys.exit(2)
    return items


base = read(sys.argv[1])
new = read(sys.argv[2])
missed = 0
for name, (kept, figure) in base.items():
    if name not in new:
        print(f"FAIL budget kept: {name} is not in {sys.argv[2]}")
        sys.exit(2)
    now_kept, now_figure = new[name]
    if kept and not now_kept:
        print(f"FAIL {name}: kept at {figure}, now missed at {now_figure}")
        missed += 1
    elif not kept:
        print(f"missed before {name}: {figure}, now {now_figure}")
if missed:
    print(f"FAIL budget kept: {missed} budgets newly missed")
    sys.exit(1)
print(f"pass budget kept: every one of {sum(kept for kept, _ in base.values())} budgets kept before is kept")
