#!/usr/bin/env python3
"""Short excerpt of one sign-off run's report.json, for committing.

Usage: runs/excerpt.py REPORT_JSON [CHECK ...] > runs/excerpts/NAME.txt

Prints the verdict, every check's status, and the items of the checks named
(all items of those checks, each text cut to 160 characters). A report that
lacks a named check, or a check without items, stops the script with an
error rather than printing a shorter excerpt.
"""
import json
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    wanted = sys.argv[2:]
    with open(path) as handle:
        report = json.load(handle)
    checks = report["checks"]
    print(f"# excerpt of {report['name']} ({report['top']}), written by runs/excerpt.py")
    print(f"verdict: {report['verdict']}")
    for name, check in checks.items():
        print(f"{check['status']:6} {name}")
    for name in wanted:
        if name not in checks:
            sys.exit(f"excerpt: the report has no check {name}")
        items = checks[name].get("items") or []
        if not items:
            sys.exit(f"excerpt: check {name} has no items")
        print()
        print(f"== {name}: {checks[name]['status']}")
        for item in items:
            text = " ".join(str(item["text"]).split())
            # paths under the build folder name this machine, not the run
            text = text.replace(os.path.realpath("build") + "/", "build/")
            print(f"  {item['status']:5} {item['name']}: {text[:160]}")
        for note in checks[name].get("notes") or []:
            print(f"  note: {' '.join(str(note).split())[:160]}")
    figures = report.get("figures") or {}
    if figures:
        print()
        print("figures: " + " ".join(f"{k}={v}" for k, v in figures.items()))


if __name__ == "__main__":
    main()
