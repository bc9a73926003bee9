#!/usr/bin/env python3
# Slice views that an ECO read

import argparse
import hashlib
import os
import sys

failures = []


def result(passed, message):
    print(f"check_eco_views: {'PASS' if passed else 'FAIL'} {message}")
    if not passed:
        failures.append(message)


def digest(path, kind):
    hasher = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_sums(path):
    """Map each file's base name to the checksum in a listing of md5sum or sha256sum"""
    sums = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    sums[os.path.basename(fields[1].lstrip("*"))] = fields[0]
    except OSError as error:
        print(f"check_eco_views: FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)
    return sums


def main():
    parser = argparse.ArgumentParser(description="Slice views that an ECO read, against the base's.")
    parser.add_argument("--record", required=True, help="sha256sum listing that the ECO run wrote of the views it read")
    parser.add_argument("--base-sum", required=True, help="input listing of the base's floorplan stage")
    parser.add_argument("views", nargs="+", help="the base's slice views as they stand")
    args = parser.parse_args()

    record = read_sums(args.record)
    base_sum = read_sums(args.base_sum)

    # Each view that the base holds must be the one the ECO read
    for path in args.views:
        name = os.path.basename(path)
        if not os.path.exists(path):
            result(False, f"missing {path}")
            continue
        if name not in record:
            result(False, f"{name} is not in {args.record}")
            continue
        now = digest(path, "sha256")
        result(now == record[name], f"{name}: ECO read {record[name][:12]}, base holds {now[:12]}")

    # The abstract must also be the one that the base's floorplan read
    lefs = [path for path in args.views if path.endswith(".lef")]
    if not lefs:
        result(False, "no LEF among the views")
    for path in lefs:
        name = os.path.basename(path)
        if name not in base_sum:
            result(False, f"{name} is not in {args.base_sum}")
        elif os.path.exists(path):
            now = digest(path, "md5")
            result(now == base_sum[name], f"{name}: base floorplan read {base_sum[name][:12]}, ECO read {now[:12]}")

    if failures:
        print(f"check_eco_views: FAIL {len(failures)} of the views differ or are missing")
        sys.exit(1)
    print(f"check_eco_views: PASS the ECO read the base's {len(args.views)} slice views")


if __name__ == "__main__":
    main()
