#!/usr/bin/env python3
"""Runs the IR sum check on edited copies of a sign-off report.

Both levels are copies of the top's report, because the partition's has
the same form and may be missing while its own sign-off runs. Each copy
gets set drops, so the undamaged pair is within the limit and every
damaged one fails for one reason only.
"""

import copy
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TEMPLATE = os.environ.get("IR_TOP", "build/signoff/zigzag_teq/report.json")
OUT = os.environ.get("IR_FAULTS", "build/ir_sum/faults")


def with_drops(report, drops):
    report = copy.deepcopy(report)
    check = report["checks"]["ir"]
    check["status"] = "pass"
    items = []
    for rail, value in drops.items():
        text = next(item["text"] for item in check["items"] if item["name"] == f"drop/{rail}")
        items.append({"name": f"drop/{rail}", "status": "pass", "text": re.sub(r"^[0-9.]+", str(value), text)})
    check["items"] = items
    check["figures"]["ir_drop_pct"]["value"] = max(drops.values())
    report["figures"]["ir_drop_pct"] = max(drops.values())
    return report


def write(name, report):
    path = os.path.join(OUT, name + ".json")
    if report is not None:
        with open(path, "w") as handle:
            json.dump(report, handle, indent=1)
    return path


def main():
    os.chdir(ROOT)
    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(OUT)
    try:
        with open(TEMPLATE) as handle:
            template = json.load(handle)
        template["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ir sum faults: no report with an ir check to copy at {TEMPLATE} ({error})")
        return 1

    partition = with_drops(template, {"VDD": 0.8, "VSS": 0.6})
    top = with_drops(template, {"VDD": 1.9, "VSS": 1.5})

    # damaged copies
    high_drop = with_drops(template, {"VDD": 2.25, "VSS": 1.5})
    no_ir = copy.deepcopy(partition)
    del no_ir["checks"]["ir"]
    ir_error = copy.deepcopy(top)
    ir_error["checks"]["ir"]["status"] = "error"
    ir_not_run = copy.deepcopy(partition)
    ir_not_run["checks"]["ir"]["status"] = "n/a"
    no_ground = copy.deepcopy(top)
    no_ground["checks"]["ir"]["items"] = [item for item in no_ground["checks"]["ir"]["items"] if item["name"] != "drop/VSS"]
    unreadable_drop = copy.deepcopy(partition)
    unreadable_drop["checks"]["ir"]["items"][0]["text"] = "no figure"
    figure_only = copy.deepcopy(partition)
    figure_only["checks"]["ir"]["items"] = []
    figure_high = copy.deepcopy(figure_only)
    figure_high["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 1.2

    # name, partition report, top report, expected exit, expected line
    cases = [
        ("in_budget", partition, top, 0, r"^pass ir sum$"),
        ("figure_only", figure_only, top, 0, r"^note partition: no drop items"),
        ("high_drop", partition, high_drop, 1, r"^VDD .* 3\.050 .*FAIL$"),
        ("figure_high", figure_high, top, 1, r"^VDD .* 3\.100 .*FAIL$"),
        ("no_ir", no_ir, top, 1, r"^FAIL ir sum partition: .* has no ir check$"),
        ("ir_error", partition, ir_error, 1, r"^FAIL ir sum top: ir check status is 'error'"),
        ("ir_not_run", ir_not_run, top, 1, r"^FAIL ir sum partition: ir check status is 'n/a'"),
        ("no_ground", partition, no_ground, 1, r"^FAIL ir sum VSS: no drop at the top$"),
        ("unreadable_drop", unreadable_drop, top, 1, r"^FAIL ir sum partition: no drop in drop/VDD"),
        ("missing_file", None, top, 1, r"^FAIL ir sum partition: cannot read"),
    ]

    passed = 0
    failed = 0
    for name, partition_report, top_report, code, pattern in cases:
        partition_path = write(name + ".partition", partition_report)
        top_path = write(name + ".top", top_report)
        result = subprocess.run([sys.executable, "checks/ir_sum.py", partition_path, top_path],
                                capture_output=True, text=True)
        with open(os.path.join(OUT, name + ".out"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if re.search(pattern, line)]
        if result.returncode == code and lines:
            passed += 1
            print(f"pass {name}: {lines[0]}")
        else:
            failed += 1
            print(f"FAIL {name}: exit status {result.returncode}, expected {code} and '{pattern}'")

    print()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
