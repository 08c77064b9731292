#!/usr/bin/env python3
"""Writes the partition's budget view for closing the top.

Usage: flow/budget_view.py VIEW INSERTION PARTITION_SDC OUT_MIN OUT_MAX

VIEW is a timing view of the routed partition, INSERTION the mean clock
arrival at its registers behind the clk pin in the same corner (the words
'early E late L' in ps), and PARTITION_SDC the partition constraint set,
whose outside(NAME,in|out) shares and least(NAME,in|out) delays are the
port budgets. Each input's hold and setup constraint and each output's
clock-to-output delay are moved where the budget asks for more, so that
the top's repair keeps every least delay and setup share measured against
the mean register arrival, as the port budget check measures them. The
view for early (min) analysis gets

  input hold      at least insertion early + least - hold uncertainty
  output delay    at most insertion late + hold uncertainty - least
                  + pin spread

and the view for late (max) analysis

  input setup     at least period - insertion late - share * period
                  - setup uncertainty
  output delay    at least period - share * period + insertion early
                  - setup uncertainty

The check counts an output's least delay from the late arrival at the
registers, while the top launches from the early arrival at the clk pin.
The two differ at least by the pin spread, the derates' 10% of the pin's
latency, which the set's bracket puts at no less than a tenth of its early
edge over 0.95. Scan outputs launch on the falling edge through a lockup
latch and keep the view's own arcs: the last partition's scan outputs
leave the chip, whose own output constraints count from the spine's
registers, and a bound there lengthened them past the chip's output delay.
Both views give the clk pin's clock tree paths as the mean insertion,
early for the least and late for the longest, in place of the earliest and
latest register, so that the top's tree is built to the partitions' mean
register arrival. The top's period and uncertainties and the view's corner
come from the environment (PERIOD, SETUP_UNCERTAINTY, HOLD_UNCERTAINTY, CORNER).
"""
import os
import re
import sys

DIRECTIONS = {"in": "input", "out": "output"}


def read_set(path, corner):
    budgets = {}
    source_early = None
    assign = re.compile(r"^\s*set\s+(outside|least)\(([^,)]*),(in|out)\)\s+(\S+)\s*$")
    bracket = re.compile(r"^\s*set\s+source_early\(" + re.escape(corner) + r"\)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = assign.match(line)
            if match:
                kind, name, direction, value = match.groups()
                budgets.setdefault((name, DIRECTIONS[direction]), {})[kind] = float(value)
            elif (match := bracket.match(line)):
                source_early = float(match.group(1))
    if not budgets or any(set(entry) != {"outside", "least"} for entry in budgets.values()):
        sys.exit(f"budget_view: {path} gives no complete budgets")
    if source_early is None:
        sys.exit(f"budget_view: {path} gives no early source latency at {corner}")
    return budgets, source_early


def interface(pin):
    if pin == "rst_n":
        return "reset"
    if pin == "scan_en" or pin.startswith("scan_in"):
        return "scan_in"
    if pin.startswith("scan_out"):
        return "scan_out"
    return pin.split("_")[0]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    view, insertion_file, sdc, out_min, out_max = sys.argv[1:]
    period = float(os.environ["PERIOD"])
    setup_uncertainty = float(os.environ["SETUP_UNCERTAINTY"])
    hold_uncertainty = float(os.environ["HOLD_UNCERTAINTY"])
    words = open(insertion_file).read().split()
    if len(words) != 4 or words[0] != "early" or words[2] != "late":
        sys.exit(f"budget_view: {insertion_file} does not read 'early E late L'")
    early, late = float(words[1]), float(words[3])
    budgets, source_early = read_set(sdc, os.environ["CORNER"])
    spread = 0.1 * source_early / 0.95

    # (interface, direction, timing type, analysis): (bound, sign), where a
    # sign of 1 raises values to the bound, -1 lowers them to it and 0 sets
    # them to it
    bounds = {}
    for (name, direction), entry in budgets.items():
        share = entry["outside"] * period
        if direction == "input":
            bounds[(name, "input", "hold_rising", "min")] = (early + entry["least"] - hold_uncertainty, 1)
            bounds[(name, "input", "setup_rising", "max")] = (period - late - share - setup_uncertainty, 1)
        elif name == "scan_out":
            continue
        else:
            bounds[(name, "output", "rising_edge", "min")] = \
                (late + hold_uncertainty - entry["least"] + spread, -1)
            bounds[(name, "output", "rising_edge", "max")] = (period - share + early - setup_uncertainty, 1)

    for analysis in ("min", "max"):
        bounds[("clk", "input", "min_clock_tree_path", analysis)] = (early, 0)
        bounds[("clk", "input", "max_clock_tree_path", analysis)] = (late, 0)

    for out, analysis in ((out_min, "min"), (out_max, "max")):
        chosen = {key[:3]: value for key, value in bounds.items() if key[3] == analysis}
        moved = write_view(view, chosen, out)
        for key in sorted(moved):
            print(f"{os.path.basename(out)}: {key[0]} {key[1]} {key[2]} moved by up to {moved[key]:.1f} ps"
                  f" to {chosen[key][0]:.1f} ps")


def write_view(view, bounds, out):
    pin_pattern = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
    type_pattern = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
    table_pattern = re.compile(r"^\s*(\w+)\s*\(")
    number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
    tables = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall"}

    pin = direction = timing_type = table = None
    moved = {}
    lines = []
    in_values = False
    for line in open(view):
        match = pin_pattern.match(line)
        if match:
            pin, direction, timing_type, table = match.group(1), None, None, None
        elif (match := direction_pattern.match(line)):
            direction = match.group(1)
        elif (match := type_pattern.match(line)):
            timing_type = match.group(1)
        elif line.lstrip().startswith("values("):
            in_values = True
        elif (match := table_pattern.match(line)):
            table = match.group(1)
        bound = None
        if in_values and pin and table in tables:
            bound = bounds.get((interface(pin), direction, timing_type))
        if bound is not None:
            limit, sign = bound

            def move(found):
                value = float(found.group(0))
                if sign * (value - limit) >= 0 and (sign != 0 or value == limit):
                    return found.group(0)
                key = (interface(pin), direction, timing_type)
                moved[key] = max(moved.get(key, 0.0), abs(limit - value))
                return f"{limit:.2f}"
            head, mark, body = line.partition("values(")
            if not mark:
                head, body = "", line
            line = head + mark + re.sub(r'"[^"]*"', lambda quoted: number.sub(move, quoted.group(0)), body)
        if in_values and ");" in line:
            in_values = False
        lines.append(line)

    # each view its own library name, so that the early and late views of a
    # corner can be read side by side
    name = os.path.splitext(os.path.basename(out))[0]
    for index, line in enumerate(lines):
        if line.lstrip().startswith("library"):
            lines[index] = re.sub(r"library\s*\(\s*[^)]*\)", f"library ({name})", line, count=1)
            break
    else:
        sys.exit(f"budget_view: {view} has no library group")
    with open(out, "w") as handle:
        handle.write(f"/* budget view written by flow/budget_view.py from {os.path.basename(view)} */\n")
        handle.writelines(lines)
    return moved

if __name__ == "__main__":
    main()
