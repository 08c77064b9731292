#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PIN_BAR = 1.0
PATH_BAR = 2.0
WORST_COUNT = 100
PARTITION = re.compile(r"^u_part\d+/")
CLOCK_LINE = re.compile(r"^clock (\S+) (\S+) (\S+) pin early (\S+) late (\S+) ")

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL correlation: {text}")


def read_pins(log):
    pins = {}
    if not log.is_file():
        fail(f"no file {log}")
        return pins
    text = log.read_text()
    for line in text.splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            pins[match.group(3)] = (float(match.group(4)), float(match.group(5)))
    if not pins or not re.search(r"^pass port budget ", text, re.M):
        fail(f"no clock pin figures in {log}")
    return pins


def on_partition(name):
    return bool(PARTITION.match(name))


def worst(ends):
    kept = [(slack, end) for end, (slack, start) in ends.items()
            if not on_partition(end) and not on_partition(start)]
    return [end for slack, end in sorted(kept)[:WORST_COUNT]]


def read_signoff(tsv, side):
    ends = {}
    if not tsv.is_file():
        fail(f"no file {tsv}")
        return ends
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            ends[fields[5]] = (float(fields[4]), fields[6])
    if not ends:
        fail(f"no {side} slack lines in {tsv}")
    return ends


def main():
    folder, signoff = Path(sys.argv[1]), Path(sys.argv[2])
    table_file, summary_file = Path(sys.argv[3]), Path(sys.argv[4])
    table = []
    summary = []

    # clock pins of the partitions
    table.append("clock pin arrival at each copy's first buffer inside, func, in ps (flat, port budget check)")
    table.append(f"{'corner':6} {'instance':8} {'early flow':>10} {'sign-off':>9} {'diff':>6} "
                 f"{'late flow':>10} {'sign-off':>9} {'diff':>6}")
    for corner in CORNERS:
        flow = read_pins(folder / "pins" / f"flow.{corner}.log")
        reference = read_pins(folder / "pins" / f"signoff.{corner}.log")
        if set(flow) != set(reference):
            fail(f"pins {corner}: instances differ between the two sides")
        largest = {"early": 0.0, "late": 0.0}
        for instance in sorted(set(flow) & set(reference)):
            row = [f"{corner:6} {instance:8}"]
            for index, edge in enumerate(("early", "late")):
                difference = flow[instance][index] - reference[instance][index]
                largest[edge] = max(largest[edge], abs(difference))
                row.append(f"{flow[instance][index]:10.1f} {reference[instance][index]:9.1f} {difference:6.1f}")
            table.append(" ".join(row))
        verdict = "pass" if max(largest.values()) <= PIN_BAR and flow and set(flow) == set(reference) else "FAIL"
        summary.append(f"pins {corner}: {len(flow)} instances, max |flow - sign-off| early {largest['early']:.1f} ps "
                       f"late {largest['late']:.1f} ps, bar {PIN_BAR:g} ps: {verdict}")
        if verdict == "FAIL":
            failures.append(f"pins {corner}")

    # flow session's slacks
    flow_ends = {"max": {}, "min": {}}
    flow_from = {"max": {}, "min": {}}
    unfound = {"max": set(), "min": set()}
    slacks = folder / "slacks.txt"
    if not slacks.is_file():
        fail(f"no file {slacks}")
    else:
        for line in slacks.read_text().splitlines():
            fields = line.split()
            if fields[0] == "slack":
                flow_ends[fields[1]][fields[4]] = (float(fields[3]), fields[5])
            elif fields[0] == "from":
                flow_from[fields[1]][fields[4]] = (float(fields[3]), fields[5])
            elif fields[0] == "unfound":
                unfound[fields[1]].add(fields[3])
            else:
                fail(f"unparsed line in {slacks}: {line}")

    # worst ends of either side, each priced from sign-off's start
    for side, check, corner in (("max", "setup", "SS"), ("min", "hold", "FF")):
        reference = read_signoff(signoff / "timing" / "func" / corner / "sta.tsv", side)
        flow = flow_ends[side]
        if not flow:
            fail(f"no flow {side} slacks")
        ends = sorted(set(worst(reference)) | set(worst(flow)))
        table.append("")
        table.append(f"{check} at {corner}, func, slack in ps: the {WORST_COUNT} worst ends of each side between "
                     "the top's registers and the chip ports")
        table.append(f"{'sign-off':>9} {'flow':>9} {'diff':>6} {'flow worst':>10}  end  start")
        compared = 0
        retimed = 0
        left_out = 0
        missing = 0
        largest = (0.0, "")
        for end in ends:
            if end not in reference or end not in flow:
                missing += 1
                table.append(f"{'-':>9} {'-':>9} {'-':>6} {'-':>10}  {end}  only on the "
                             f"{'flow' if end in flow else 'sign-off'} side")
                continue
            signoff_slack, start = reference[end]
            flow_worst, flow_start = flow[end]
            if on_partition(start):
                left_out += 1
                table.append(f"{signoff_slack * 1e3:9.1f} {'-':>9} {'-':>6} {flow_worst * 1e3:10.1f}  {end}  "
                             f"{start} (sign-off's worst starts on a partition pin, left out)")
                continue
            note = ""
            if flow_start == start:
                flow_slack = flow_worst
            elif end in flow_from[side]:
                flow_slack = flow_from[side][end][0]
                retimed += 1
                note = f" (flow's worst starts at {flow_start}, timed from sign-off's start)"
            else:
                missing += 1
                table.append(f"{signoff_slack * 1e3:9.1f} {'-':>9} {'-':>6} {flow_worst * 1e3:10.1f}  {end}  "
                             f"{start} (no flow path from this start)")
                continue
            compared += 1
            difference = (flow_slack - signoff_slack) * 1e3
            if abs(difference) >= abs(largest[0]):
                largest = (difference, end)
            table.append(f"{signoff_slack * 1e3:9.1f} {flow_slack * 1e3:9.1f} {difference:6.1f} "
                         f"{flow_worst * 1e3:10.1f}  {end}  {start}{note}")
        verdict = "pass" if compared and abs(largest[0]) <= PATH_BAR and missing == 0 else "FAIL"
        summary.append(f"paths {check} {corner}: {compared} ends compared ({retimed} timed from sign-off's start, "
                       f"{left_out} left out, {missing} without a figure on one side), max |flow - sign-off| "
                       f"{abs(largest[0]):.1f} ps at {largest[1] or '-'}, bar {PATH_BAR:g} ps: {verdict}")
        if verdict == "FAIL":
            failures.append(f"paths {check} {corner}")

    if failures:
        summary.append(f"FAIL correlation: {', '.join(failures)}")
    else:
        summary.append("pass correlation")
    heading = f"# flow session in {folder} against the sign-off run {signoff}, written by runs/correlation.py"
    table_file.write_text("\n".join([heading] + summary + [""] + table) + "\n")
    summary_file.write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
