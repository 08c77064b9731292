import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_bench
import gen_unit

SEED = 20261223


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", choices=["unit", "bench", "all"], default="all")
    parser.add_argument("--case", action="append")
    args = parser.parse_args()
    if args.only in ("unit", "all"):
        gen_unit.main(os.path.join(args.out, "unit"), SEED)
    if args.only in ("bench", "all"):
        gen_bench.main(args.out, SEED, args.case)


if __name__ == "__main__":
    main()
