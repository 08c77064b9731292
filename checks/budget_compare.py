#!/usr/bin/env python3
"""Compares a port budget measurement with the partition constraint set.

Usage: checks/budget_compare.py FLAT_OUT PARTITION_SDC

FLAT_OUT holds the logs of the port budget measurement
(budget.MODE.CORNER.log). The budgets are read from the partition
constraints: the share of the period outside each interface
(outside(NAME,in|out)), the least delay outside (least(NAME,in|out)) and
the early and late clock source latency of each corner. For each interface
the largest setup share and the least delay over all eight instances, both
modes and every corner are printed against their budgets, and the earliest
and latest clk pin arrival of each corner against the latency bracket.
Exits 1 when any budget or bracket is not kept, and 2 when a log, an
interface or a corner is missing or a line cannot be read.
"""
import glob
import re
import sys

SHARE = re.compile(r"share (\S+) (\S+) (\S+) (\S+) (\S+) setup (\S+) ps (\S+) % (\S+) "
                   r"hold (\S+) ps (\S+) % (\S+) pins ")
CONSTANT = re.compile(r"share (\S+) (\S+) (\S+) (\S+) (\S+) constant pins ")
CLOCK = re.compile(r"clock (\S+) (\S+) (\S+) pin early (\S+) late (\S+) registers ")
DIRECTIONS = {"in": "input", "out": "output"}


def stop(text):
    print(f"FAIL port budget set: {text}")
    sys.exit(2)


def read_set(path):
    budgets = {}
    bracket = {}
    assign = re.compile(r"^\s*set\s+(outside|least|source_early|source_late)\(([^)]*)\)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = assign.match(line)
            if not match:
                continue
            kind, key, value = match.groups()
            value = float(value)
            if kind in ("outside", "least"):
                name, direction = key.split(",")
                entry = budgets.setdefault((name, DIRECTIONS[direction]), {})
                entry[kind] = 100.0 * value if kind == "outside" else value
            else:
                bracket.setdefault(key, {})[kind] = value
    for key, entry in budgets.items():
        if set(entry) != {"outside", "least"}:
            stop(f"{path} gives {key[0]} {key[1]} only {', '.join(entry)}")
    for corner, entry in bracket.items():
        if set(entry) != {"source_early", "source_late"}:
            stop(f"{path} gives corner {corner} only {', '.join(entry)}")
    if not budgets or not bracket:
        stop(f"{path} holds no budgets or no latency bracket")
    return budgets, bracket


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    budgets, bracket = read_set(sys.argv[2])
    logs = sorted(glob.glob(sys.argv[1] + "/budget.*.log"))
    if not logs:
        stop(f"no budget logs in {sys.argv[1]}")
    setup = {}
    least = {}
    pins = {}
    for log in logs:
        shares = 0
        with open(log) as handle:
            for line in handle:
                if line.startswith("share "):
                    match = SHARE.match(line)
                    if match:
                        shares += 1
                        mode, corner, instance, interface, direction, _, percent, pin, delay, _, hold_pin = \
                            match.groups()
                    elif CONSTANT.match(line):
                        continue
                    else:
                        stop(f"{log}: unread line '{line.strip()}'")
                    key = (interface, direction)
                    if key not in budgets:
                        continue
                    place = f"{instance}, {mode}, {corner}"
                    try:
                        percent = float(percent)
                        delay = float(delay)
                    except ValueError:
                        stop(f"{log}: no figure in '{line.strip()}'")
                    if percent > setup.get(key, (-1e9,))[0]:
                        setup[key] = (percent, place, pin)
                    if delay < least.get(key, (1e9,))[0]:
                        least[key] = (delay, place, hold_pin)
                elif line.startswith("clock "):
                    match = CLOCK.match(line)
                    if not match:
                        stop(f"{log}: unread line '{line.strip()}'")
                    mode, corner, instance, early, late = match.groups()
                    entry = pins.setdefault(corner, {"early": (1e9, ""), "late": (-1e9, "")})
                    if float(early) < entry["early"][0]:
                        entry["early"] = (float(early), f"{instance}, {mode}")
                    if float(late) > entry["late"][0]:
                        entry["late"] = (float(late), f"{instance}, {mode}")
        if shares == 0:
            stop(f"{log} has no share lines")

    unkept = 0
    print(f"{'interface':20} {'setup share':>11} {'budget':>7}       {'least delay':>11} {'budget':>7}")
    for key, entry in budgets.items():
        if key not in setup or key not in least:
            stop(f"no measurement of {key[0]} {key[1]}")
        share, share_place, _ = setup[key]
        delay, delay_place, delay_pin = least[key]
        share_mark = "over" if share > entry["outside"] else "ok"
        delay_mark = "short" if delay < entry["least"] else "ok"
        unkept += (share_mark != "ok") + (delay_mark != "ok")
        print(f"{key[0] + ' ' + key[1]:20} {share:10.1f}% {entry['outside']:6.1f}% {share_mark:5} "
              f"{delay:10.1f}  {entry['least']:6.1f}  {delay_mark:5} ({share_place}; {delay_place}, {delay_pin})")
    for corner in sorted(bracket):
        if corner not in pins:
            stop(f"no clk pin arrival at corner {corner}")
        low, high = bracket[corner]["source_early"], bracket[corner]["source_late"]
        early, early_place = pins[corner]["early"]
        late, late_place = pins[corner]["late"]
        mark = "ok" if early >= low and late <= high else "outside"
        unkept += mark != "ok"
        print(f"clk pin {corner}: {early:.1f} ({early_place}) to {late:.1f} ps ({late_place}) "
              f"against {low:.0f} to {high:.0f} ps, {mark}")
    if unkept:
        print(f"FAIL port budget set: {unkept} budgets or brackets not kept")
        sys.exit(1)
    print("pass port budget set")


if __name__ == "__main__":
    main()
