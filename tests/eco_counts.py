#!/usr/bin/env python3
# ============================================================================
# eco_counts.py : cells an ECO adds and moves
# ============================================================================
"""Compare the placed components of a base and an ECO layout, per level."""

import argparse
import re
import sys

# Fill, decap, tap and end-cap cells are physical only. An ECO takes fill
# out where it places a cell and fills again afterwards, so they are left
# out of every count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?"
    r"(?:\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?"
    r"(?:\s+\+\s+\S+.*)?\s*;\s*$")


def read_components(path):
    components = {}
    inside = False
    expected = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside = True
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed component line: {line.strip()}")
            name, master, status, x, y, orient = match.groups()
            location = (int(x), int(y), orient) if status else None
            components[name] = (master, location)
    if expected is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise ValueError(f"{path}: {len(components)} components read, {expected} declared")
    return components


def compare(base, eco):
    logic_base = {name: value for name, value in base.items() if not PHYSICAL.match(value[0])}
    logic_eco = {name: value for name, value in eco.items() if not PHYSICAL.match(value[0])}
    added = sorted(set(logic_eco) - set(logic_base))
    removed = sorted(set(logic_base) - set(logic_eco))
    moved = sorted(name for name in set(logic_base) & set(logic_eco)
                   if logic_base[name][1] != logic_eco[name][1])
    resized = sorted(name for name in set(logic_base) & set(logic_eco)
                     if logic_base[name][0] != logic_eco[name][0])
    return len(logic_base), added, removed, moved, resized


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-base", required=True)
    parser.add_argument("--slice-eco", required=True)
    # A level that the ECO leaves as it is, as the top is while ECO B stays
    # inside the bank, is given neither DEF and adds nothing.
    parser.add_argument("--top-base", default="")
    parser.add_argument("--top-eco", default="")
    parser.add_argument("--most-added", type=int, default=150)
    parser.add_argument("--most-moved-percent", type=float, default=1.0)
    arguments = parser.parse_args()

    if bool(arguments.top_base) != bool(arguments.top_eco):
        print("FAIL read: give both top DEFs or neither")
        return 1
    try:
        levels = [("subid_slice", read_components(arguments.slice_base), read_components(arguments.slice_eco))]
        if arguments.top_base:
            levels.append(("subid_top", read_components(arguments.top_base), read_components(arguments.top_eco)))
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        return 1

    counts = {"subid_top": (0, [], [], [], [])}
    for level, base, eco in levels:
        cells, added, removed, moved, resized = compare(base, eco)
        counts[level] = (cells, added, removed, moved, resized)
        print(f"{level:12s} base cells {cells:7d}  added {len(added):4d}  removed {len(removed):4d}  "
              f"moved {len(moved):5d}  resized {len(resized):4d}")
        for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            for name in names[:20]:
                print(f"  {kind:8s} {name}")
            if len(names) > 20:
                print(f"  {kind:8s} ... {len(names) - 20} more")

    # The slice counts once, since its eight copies share one layout.
    added = len(counts["subid_slice"][1]) + len(counts["subid_top"][1])
    slice_cells = counts["subid_slice"][0]
    moved_percent = 100.0 * len(counts["subid_slice"][3]) / max(1, slice_cells)

    failed = 0
    if added <= arguments.most_added:
        print(f"PASS added: {added} cells, at most {arguments.most_added}")
    else:
        print(f"FAIL added: {added} cells, at most {arguments.most_added}")
        failed += 1
    if moved_percent <= arguments.most_moved_percent:
        print(f"PASS moved: {len(counts['subid_slice'][3])} of {slice_cells} slice cells "
              f"({moved_percent:.2f}%), at most {arguments.most_moved_percent:.1f}%")
    else:
        print(f"FAIL moved: {len(counts['subid_slice'][3])} of {slice_cells} slice cells "
              f"({moved_percent:.2f}%), at most {arguments.most_moved_percent:.1f}%")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
