#!/usr/bin/env python3
"""Compares a port budget measurement with the revised partition set.

Usage: runs/budget_compare.py FLAT_OUT

FLAT_OUT holds the logs of 'make port-budget' (budget.MODE.CORNER.log).
For each interface the script prints the largest setup share and the least
delay over all eight instances, both modes and every corner found, against
the revised budgets of the Zigzag-TEQ plan (section Constraints, Revised
budgets), and the earliest and latest clk pin arrival at each corner against
the latency bracket (section Clock latency). The budgets below are copied
from those tables. A log without share lines, or an interface that no log
measures, stops the script with an error rather than a shorter table.
"""
import glob
import re
import sys

# interface, direction: setup share budget (% of the period), least delay
# budget (ps)
BUDGETS = {
    ("reset", "input"): (25.5, 37),
    ("blk", "input"): (55.5, 37),
    ("blk", "output"): (43.0, 18),
    ("cfg", "input"): (52.0, 44),
    ("ext", "input"): (28.0, 38),
    ("ext", "output"): (39.5, 5),
    ("pri", "input"): (37.0, 26),
    ("dcs", "input"): (30.5, 33),
    ("dcs", "output"): (49.0, 8),
    ("lms", "input"): (26.0, 36),
    ("lms", "output"): (38.0, 4),
    ("sts", "output"): (47.0, 10),
    ("scan_in", "input"): (31.5, 38),
    ("scan_out", "output"): (23.5, -7),
}

# corner: early and late edge of the source latency bracket (ps)
BRACKET = {"SS": (305, 360), "TT": (240, 285), "FF": (205, 240)}

SHARE = re.compile(r"share (\S+) (\S+) (\S+) (\S+) (\S+) setup (\S+) ps (\S+) % (\S+) "
                   r"hold (\S+) ps (\S+) % (\S+)")
CLOCK = re.compile(r"clock (\S+) (\S+) (\S+) pin early (\S+) late (\S+) ")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    logs = sorted(glob.glob(sys.argv[1] + "/budget.*.log"))
    if not logs:
        sys.exit(f"budget_compare: no budget logs in {sys.argv[1]}")
    setup = {}
    least = {}
    pins = {}
    for log in logs:
        shares = 0
        with open(log) as handle:
            for line in handle:
                match = SHARE.match(line)
                if match:
                    shares += 1
                    mode, corner, instance, interface, direction, _, percent, pin, delay, _, hold_pin = \
                        match.groups()
                    key = (interface, direction)
                    if key not in BUDGETS:
                        continue
                    place = f"{instance}, {mode}, {corner}"
                    if percent not in ("-inf", "inf") and float(percent) > setup.get(key, (-1e9,))[0]:
                        setup[key] = (float(percent), place, pin)
                    if delay not in ("-inf", "inf") and float(delay) < least.get(key, (1e9,))[0]:
                        least[key] = (float(delay), place, hold_pin)
                    continue
                match = CLOCK.match(line)
                if match:
                    mode, corner, instance, early, late = match.groups()
                    low, high = pins.get(corner, (1e9, -1e9))
                    pins[corner] = (min(low, float(early)), max(high, float(late)))
        if shares == 0:
            sys.exit(f"budget_compare: {log} has no share lines")
    print("# written by runs/budget_compare.py from " + ", ".join(log.split("/")[-1] for log in logs))
    print(f"{'interface':20} {'setup share':>11} {'budget':>7}      {'least delay':>11} {'budget':>7}")
    for key, (setup_budget, least_budget) in BUDGETS.items():
        if key not in setup or key not in least:
            sys.exit(f"budget_compare: no measurement of {key[0]} {key[1]}")
        share, share_place, _ = setup[key]
        delay, delay_place, delay_pin = least[key]
        share_mark = "over" if share > setup_budget else "ok"
        delay_mark = "short" if delay < least_budget else "ok"
        print(f"{key[0] + ' ' + key[1]:20} {share:10.1f}% {setup_budget:6.1f}% {share_mark:5} "
              f"{delay:10.1f}  {least_budget:5d}  {delay_mark:5} ({share_place}; {delay_place}, {delay_pin})")
    for corner, (early, late) in sorted(pins.items()):
        low, high = BRACKET[corner]
        mark = "ok" if early >= low and late <= high else "outside"
        print(f"clk pin {corner}: {early:.1f} to {late:.1f} ps against {low} to {high} ps, {mark}")


if __name__ == "__main__":
    main()
