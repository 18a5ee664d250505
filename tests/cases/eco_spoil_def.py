#!/usr/bin/env python3
# ============================================================================
# eco_spoil_def.py : DEF copy with extra and moved cells
# ============================================================================
"""Copy a DEF, adding cells beside its first logic cell and moving others."""

import re
import sys


def main():
    source, target, extra, moves = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    lines = open(source).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    logic = [index for index in range(start + 1, end)
             if re.match(r"^\s*-\s+\S+\s+(?!FILLER|DECAP|TAPCELL)\S+.*PLACED", lines[index])]
    template = lines[logic[0]]
    for index in logic[1:1 + moves]:
        lines[index] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              lambda match: f"( {int(match.group(1)) + 54} {match.group(2)} )", lines[index], count=1)
    name = template.split()[1]
    added = [template.replace(f" {name} ", f" spoil_{number} ", 1) for number in range(extra)]
    count = int(re.match(r"COMPONENTS (\d+)", lines[start]).group(1)) + extra
    lines[start] = f"COMPONENTS {count} ;"
    lines[end:end] = added
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
