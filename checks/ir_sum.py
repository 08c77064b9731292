#!/usr/bin/env python3
"""Adds the static IR drop of the partition and of the top rail by rail.

The drops add because the partition's grid hangs on the top's, so their
sum on each rail is held to the specification's 3% limit.

usage: ir_sum.py PARTITION_REPORT TOP_REPORT
"""

import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?)\s*%")


class Missing(Exception):
    pass


def figure(report, check, name):
    for figures in (check.get("figures"), report.get("figures")):
        if isinstance(figures, dict) and name in figures:
            value = figures[name]
            if isinstance(value, dict):
                value = value.get("value")
            if isinstance(value, (int, float)):
                return float(value)
    return None


def drops(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Missing(f"{level}: cannot read {path} ({error.strerror})")
    except ValueError as error:
        raise Missing(f"{level}: {path} is not JSON ({error})")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Missing(f"{level}: {path} has no ir check")
    # error, n/a or open means the analysis gave no figure to trust
    status = check.get("status")
    if status not in ("pass", "fail"):
        raise Missing(f"{level}: ir check status is {status!r}, not pass or fail")

    rails = {}
    for item in check.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Missing(f"{level}: no drop in {name}: {item.get('text')!r}")
        rails[name[len("drop/"):]] = float(match.group(1))
    if rails:
        return rails, None

    # Older reports carry only the worst drop over all nets, so each rail
    # gets that figure, which can only overstate its own drop.
    worst = figure(report, check, "ir_drop_pct")
    if worst is None:
        raise Missing(f"{level}: ir check has neither drop items nor ir_drop_pct")
    note = f"{level}: no drop items, ir_drop_pct {worst:.3f} taken for every rail"
    return {rail: worst for rail in RAILS}, note


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2

    levels = {}
    errors = []
    for level, path in (("partition", argv[1]), ("top", argv[2])):
        try:
            rails, note = drops(level, path)
        except Missing as error:
            errors.append(str(error))
            continue
        if note:
            print(f"note {note}")
        levels[level] = rails

    failed = bool(errors)
    for error in errors:
        print(f"FAIL ir sum {error}")
    if failed:
        return 1

    rails = list(RAILS) + sorted((set(levels["partition"]) | set(levels["top"])) - set(RAILS))
    print(f"{'rail':<6} {'partition %':>11} {'top %':>9} {'sum %':>9} {'limit %':>8}")
    for rail in rails:
        partition = levels["partition"].get(rail)
        top = levels["top"].get(rail)
        if partition is None or top is None:
            level = "partition" if partition is None else "top"
            print(f"FAIL ir sum {rail}: no drop at the {level}")
            failed = True
            continue
        total = partition + top
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict != "pass"
        print(f"{rail:<6} {partition:>11.3f} {top:>9.3f} {total:>9.3f} {LIMIT_PCT:>8.1f}  {verdict}")

    print("FAIL ir sum" if failed else "pass ir sum")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
