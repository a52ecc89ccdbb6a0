#!/usr/bin/env python3
"""Hold buffers of both levels by class."""

import csv
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
CLASS_FIELDS = ["mode", "corner", "launch", "capture", "unit"]


def read_corner(path):
    if not path.is_file():
        sys.exit(f"FAIL input {path} is missing")
    with path.open() as stream:
        return {row["name"]: row for row in csv.DictReader(stream, delimiter="\t")}


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pattern_of(name):
    return "hold_eco_buffer*" if name.startswith("hold_eco_buffer") else "hold<n>"


def merge(folder, level):
    """One row per buffer, its class taken from the corner with the smaller slack"""
    corners = {corner: read_corner(folder / f"{level}_{corner}.tsv") for corner in CORNERS}
    if corners["slow"].keys() != corners["fast"].keys():
        sys.exit(f"FAIL {level}: the two corners list different buffers")
    rows = []
    changed = 0
    for name in sorted(corners["slow"], key=natural):
        slow, fast = corners["slow"][name], corners["fast"][name]
        if "-" in (slow["slack"], fast["slack"]):
            sys.exit(f"FAIL {level}: {name} has no hold path at one corner")
        worst = slow if float(slow["slack"]) < float(fast["slack"]) else fast
        if any(slow[field] != fast[field] for field in ("launch", "capture", "mode", "unit")):
            changed += 1
        rows.append({
            "name": name, "cell": worst["cell"], "pattern": pattern_of(name),
            "mode": worst["mode"], "corner": "SS" if worst is slow else "FF",
            "launch": worst["launch"], "capture": worst["capture"], "unit": worst["unit"],
            "phy": "yes" if worst["phy"] == "1" else "no", "bound_ps": worst["bound"],
            "slack_ss": slow["slack"], "slack_ff": fast["slack"],
            "start": worst["start"], "end": worst["end"],
        })
    return rows, changed


def classify_phy(level, rows, functional_bound):
    """A PHY buffer pads when its path is a shift path or answers a bound other than the functional one"""
    for row in rows:
        if row["phy"] != "yes":
            row["phy_class"] = "-"
            continue
        if row["mode"] == "func" and row["bound_ps"] == "-":
            sys.exit(f"FAIL {level}: {row['name']} ends on a PHY output without an output delay")
        functional = row["mode"] == "func" and abs(float(row["bound_ps"]) - functional_bound) < 0.05
        row["phy_class"] = "functional" if functional else "padding"


def write_level(folder, level, rows):
    with (folder / f"{level}.tsv").open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]) if rows else ["name"], delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)


def print_level(level, rows, changed):
    patterns = Counter(row["pattern"] for row in rows)
    print(f"hold_buffer_summary: {level}, {len(rows)} buffers: "
          f"{patterns['hold<n>']} named hold<n> (repair), {patterns['hold_eco_buffer*']} named hold_eco_buffer* (ECO)")
    classes = Counter(tuple(row[field] for field in CLASS_FIELDS) for row in rows)
    print(f"  {'count':>6}  {'mode':<6} {'corner':<6} {'launch':<9} {'capture':<9} unit")
    for fields, count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
        mode, corner, launch, capture, unit = fields
        print(f"  {count:6d}  {mode:<6} {corner:<6} {launch:<9} {capture:<9} {unit}")
    phy = [row for row in rows if row["phy"] == "yes"]
    padding = Counter(row["unit"] for row in phy if row["phy_class"] == "padding")
    detail = ", ".join(f"{unit} {count}" for unit, count in sorted(padding.items())) or "none"
    bounds = Counter(row["bound_ps"] for row in phy)
    bound_detail = ", ".join(f"{count} at {bound} ps" for bound, count in sorted(bounds.items())) or "none"
    print(f"hold_buffer_summary: {level} PHY outputs {len(phy)} buffers, hold bounds {bound_detail}")
    print(f"hold_buffer_summary: {level} PHY padding {sum(padding.values())} buffers ({detail}),"
          f" PHY functional bound {len(phy) - sum(padding.values())}")
    modes = Counter(row["mode"] for row in rows)
    corners = Counter(row["corner"] for row in rows)
    print(f"hold_buffer_summary: {level} by mode func {modes['func']}, shift {modes['shift']};"
          f" by corner SS {corners['SS']}, FF {corners['FF']}")
    print(f"hold_buffer_summary: {level} {changed} buffers whose worst path at the other corner"
          " has other clocks, mode or unit")


# Release classes, as the run records of releases 1.2 and 1.3 tabulate them.
# Each buffer falls into the first class whose rule it meets. The unit of a
# buffer on a port path is "port NAME".
def port_of(row):
    return row["unit"][5:] if row["unit"].startswith("port ") else ""


def in_slice(name):
    return re.match(r"u_slice\d+/", name) is not None


SLICE_CLASSES = [
    ("PHY padding", lambda row: row["phy_class"] == "padding"),
    ("PHY outputs, functional bound", lambda row: row["phy_class"] == "functional"),
    ("beats and rst_div, test-mode capture",
     lambda row: re.match(r"(in_data|in_kind|in_valid|lane_state|rst_div)\b", port_of(row)) is not None),
    ("scan chain hops and scan ports",
     lambda row: row["mode"] == "shift" or re.match(r"scan_", port_of(row)) is not None),
    ("ring inputs", lambda row: port_of(row).startswith("ring_")),
    ("other functional", lambda row: True),
]

TOP_CLASSES = [
    ("PHY padding", lambda row: row["phy_class"] == "padding"),
    ("PHY outputs, functional bound", lambda row: row["phy_class"] == "functional"),
    ("transport inputs", lambda row: port_of(row).startswith("tp")),
    ("ring inputs", lambda row: row["mode"] == "func" and (port_of(row).startswith("ring_") or port_of(row) == "rst_ring_n")),
    ("shift, between the top and the slices",
     lambda row: row["mode"] == "shift" and (in_slice(row["start"]) or in_slice(row["end"]))),
    ("shift, inside the top", lambda row: row["mode"] == "shift"),
    ("other functional", lambda row: True),
]


def release_classes(level, rows, classes):
    counts = Counter()
    for row in rows:
        for name, rule in classes:
            if rule(row):
                counts[name] += 1
                break
    print(f"hold_buffer_summary: {level} by release class")
    for name, _ in classes:
        print(f"  {counts[name]:6d}  {name}")
    return counts


def main():
    folder, slice_level, top_level, copies = Path(sys.argv[1]), sys.argv[2], sys.argv[3], int(sys.argv[4])
    delays = {slice_level: sys.argv[5] if len(sys.argv) > 5 else "", top_level: sys.argv[6] if len(sys.argv) > 6 else ""}
    totals = {}
    phy_totals = {}
    for level in (slice_level, top_level):
        try:
            functional_bound = 0.0 - float(delays[level]) + 0.0
        except ValueError:
            sys.exit(f"FAIL {level}: no functional -min output delay of the PHY outputs given ({delays[level]!r})")
        print(f"hold_buffer_summary: {level} PHY functional hold bound {functional_bound:.1f} ps")
        rows, changed = merge(folder, level)
        classify_phy(level, rows, functional_bound)
        write_level(folder, level, rows)
        print_level(level, rows, changed)
        release_classes(level, rows, SLICE_CLASSES if level == slice_level else TOP_CLASSES)
        totals[level] = len(rows)
        phy_totals[level] = sum(row["phy_class"] == "padding" for row in rows)
        print()

    block = totals[top_level] + copies * totals[slice_level]
    block_phy = phy_totals[top_level] + copies * phy_totals[slice_level]
    print(f"  {'level':<24} {'buffers':>8} {'PHY padding':>12}")
    print(f"  {top_level:<24} {totals[top_level]:8d} {phy_totals[top_level]:12d}")
    print(f"  {slice_level:<24} {totals[slice_level]:8d} {phy_totals[slice_level]:12d}")
    print(f"  {f'{copies} x {slice_level}':<24} {copies * totals[slice_level]:8d} {copies * phy_totals[slice_level]:12d}")
    print(f"  {'block':<24} {block:8d} {block_phy:12d}")
    print(f"hold_buffer_summary: block {block} hold buffers, {block_phy} of them PHY padding,"
          f" rows in {folder}/{slice_level}.tsv and {folder}/{top_level}.tsv")


if __name__ == "__main__":
    main()
