import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
NOTES = [
    "# Every view comes from the final database (stage final), as the flow wrote it, as the sign-off run extracted it",
    "# (source signoff), or as written for hand-off from that database with the extracted wires (source handoff).",
    "# note estimate: timing through the SRAMs rests on their typical-only model, derated by 10% at SS and FF.",
    "# note empty_srams: the SRAMs (fakeram_256x128, fakeram_256x64) have no layout and stand as empty cells.",
    "# note reference_pins: port delays against a register's clock pin, for the level's own netlist only.",
]


def describe(name):
    level = name.split("/")[0]
    base = Path(name).name
    if base.endswith(".gds"):
        return level, "gds", "-", "-", "flow", "empty_srams"
    if base.endswith(".lef"):
        return level, "lef", "-", "-", "flow", "-"
    match = re.fullmatch(r"\w+_(slow|typical|fast)\.lib", base)
    if match:
        corner = CORNERS[match.group(1)]
        return level, "liberty", corner, "func", "flow", "-" if corner == "TT" else "estimate"
    if base.endswith(".pg.v"):
        return level, "netlist_supplies", "-", "-", "handoff", "-"
    if base.endswith(".v"):
        return level, "netlist", "-", "-", "handoff", "-"
    match = re.fullmatch(r"\w+\.(SS|TT|FF)\.spef", base)
    if match:
        return level, "spef", match.group(1), "-", "signoff", "-"
    match = re.fullmatch(r"\w+\.(func|shift)\.(SS|TT|FF)\.sdc", base)
    if match:
        return level, "sdc", match.group(2), match.group(1), "handoff", "-"
    match = re.fullmatch(r"\w+\.(func|shift)\.sdc", base)
    if match:
        return level, "sdc", "all", match.group(1), "handoff", "reference_pins"
    raise ValueError(f"no view known for {name}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    root = Path(args.root)
    rows = []
    for name in args.files:
        path = root / name
        if not path.is_file():
            sys.exit(f"FAIL manifest: no file {path}")
        level, view, corner, mode, source, note = describe(name)
        rows.append((sha256(path), name, level, view, corner, mode, "final", source, note))

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    header = ("sha256", "file", "level", "view", "corner", "mode", "stage", "source", "note")
    widths = [max(len(row[i]) for row in [header, *rows]) for i in range(len(header))]
    lines = [
        f"# commit {commit}",
        f"# tree {'clean' if not changed else 'with uncommitted changes'}",
        *NOTES,
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
    ]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
