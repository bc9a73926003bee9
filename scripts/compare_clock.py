#!/usr/bin/env python3
# Clock insertion and skew of two layouts

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(PASS|FAIL)")


def read_table(path):
    """Each clock's earliest and latest insertion and skew, from a log of check_clock.tcl"""
    table = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = ROW.match(line)
                if match:
                    clock, _, first, last, skew, _, _ = match.groups()
                    table[clock] = {"min_ps": float(first), "max_ps": float(last), "skew_ps": float(skew)}
    except OSError as error:
        print(f"compare_clock: FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)
    return table


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew of two layouts.")
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("CORNER", "BASE_LOG", "ECO_LOG"))
    args = parser.parse_args()

    failures = 0
    print(f"{'corner':6} {'clock':8} {'figure':8} {'base':>8} {'eco':>8} {'diff':>7}  result")
    for corner, base_log, eco_log in args.pair:
        base, eco = read_table(base_log), read_table(eco_log)
        for clock in args.clocks:
            if clock not in base or clock not in eco:
                side = base_log if clock not in base else eco_log
                print(f"compare_clock: FAIL {corner} {clock} has no row in {side}")
                failures += 1
                continue
            for figure in ("min_ps", "max_ps", "skew_ps"):
                difference = eco[clock][figure] - base[clock][figure]
                passed = abs(difference) <= args.limit
                print(f"{corner:6} {clock:8} {figure:8} {base[clock][figure]:8.1f} {eco[clock][figure]:8.1f} "
                      f"{difference:+7.1f}  {'PASS' if passed else 'FAIL'}")
                if not passed:
                    print(f"compare_clock: FAIL {corner} {clock} {figure} moved by {difference:+.1f} ps")
                    failures += 1

    if failures:
        print(f"compare_clock: FAIL {failures} figures beyond {args.limit:g} ps")
        sys.exit(1)
    print(f"compare_clock: PASS every figure within {args.limit:g} ps of the base")


if __name__ == "__main__":
    main()
