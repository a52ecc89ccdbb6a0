#!/usr/bin/env python3
"""Power of a routed level by unit and by class."""

import csv
import sys
from collections import defaultdict


def main():
    instances, classes, depth = sys.argv[1], sys.argv[2], int(sys.argv[3])
    class_of = {}
    with open(classes) as table:
        for line in table:
            name, kind = line.rstrip("\n").split("\t")
            class_of[name] = kind
    print(f"power_breakdown: {len(class_of)} classified instances in {classes}")

    by_class = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    missing = []
    rows = 0
    with open(instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows += 1
            name = row["instance"]
            kind = class_of.get(name)
            if kind is None:
                missing.append(name)
                continue
            internal = float(row["internal_w"]) * 1e3
            switching = float(row["switching_w"]) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            parts = name.split(".")
            unit = ".".join(parts[:depth]) if len(parts) > depth else "(level)"
            if kind.startswith("clock_"):
                unit = "(clock network)"
                shares = {kind: internal + switching}
            elif kind in ("registers", "fakeram_256x128"):
                # The internal power of a register or an SRAM is mostly its
                # clock pin's; the nets that it drives count as data
                shares = {f"{kind}_internal": internal, "data": switching}
            else:
                shares = {kind: internal + switching}
            shares["leakage"] = leakage
            for share, power in shares.items():
                by_class[share] += power
                by_unit[unit][share] += power
    if rows == 0 or missing:
        print(f"power_breakdown: FAIL, {rows} rows, {len(missing)} instances without a class, such as {missing[:3]}")
        return 1

    total = sum(by_class.values())
    print(f"power_breakdown: {rows} instances, {total:.3f} mW")
    print(f"{'class':<28}{'mW':>9}")
    for kind in sorted(by_class, key=lambda k: -by_class[k]):
        print(f"{kind:<28}{by_class[kind]:>9.3f}")
    print()
    kinds = sorted(by_class, key=lambda k: -by_class[k])
    print(f"{'unit':<34}" + "".join(f"{k[:18]:>19}" for k in kinds) + f"{'total':>10}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        figures = by_unit[unit]
        print(f"{unit:<34}" + "".join(f"{figures.get(k, 0.0):>19.3f}" for k in kinds) + f"{sum(figures.values()):>10.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
