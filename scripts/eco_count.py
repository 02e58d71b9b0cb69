#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_count.py
# Cells that one ECO round touched, against its limit
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Fillers are removed and placed again by every round, so they are left out.
# Taps and macros belong to the floorplan and must come through unchanged.
FILLER = re.compile(r"^FILLER")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^(.+)_ASAP7_75t_(L|R|SL)$")

COMPONENTS = re.compile(r"^COMPONENTS\s+(\d+)\s*;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class Cell:
    def __init__(self, master, place):
        self.master = master
        self.place = place
        flavour = STANDARD_CELL.match(master)
        self.logic = bool(flavour) and not PHYSICAL_ONLY.match(master)
        self.base = flavour.group(1) if flavour else master


# The top's DEF holds some 2.4 million fillers, so the section is read line
# by line and the fillers are counted but not kept.
def read_components(path):
    cells = {}
    declared = None
    read = 0
    statement = []
    with path.open() as listing:
        for line in listing:
            if declared is None:
                header = COMPONENTS.match(line)
                if header:
                    declared = int(header.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join("".join(statement).split()).rstrip(";").strip()
            statement = []
            fields = COMPONENT.match(text)
            if not fields:
                raise ValueError(f"{path}: unreadable component '{text[:80]}'")
            read += 1
            if FILLER.match(fields.group(2)):
                continue
            place = PLACEMENT.search(fields.group(3))
            if not place:
                raise ValueError(f"{path}: {fields.group(1)} is not placed")
            cells[fields.group(1)] = Cell(fields.group(2), place.group(2, 3, 4))
        else:
            if declared is None:
                raise ValueError(f"{path} has no COMPONENTS section")
            raise ValueError(f"{path}: COMPONENTS section has no end")
    if statement:
        raise ValueError(f"{path}: unterminated component '{' '.join(statement)[:80]}'")
    if read != declared:
        raise ValueError(f"{path}: {read} components read, {declared} declared")
    return cells


def count(start, end):
    changes = {"added": set(), "resized": set(), "rethreshold": set(), "moved": set(), "removed": set()}
    frozen = []
    for name, cell in start.items():
        if FILLER.match(cell.master):
            continue
        after = end.get(name)
        if not cell.logic:
            if after is None or after.master != cell.master or after.place != cell.place:
                frozen.append(name)
            continue
        if after is None:
            changes["removed"].add(name)
            continue
        if after.master != cell.master:
            changes["rethreshold" if after.base == cell.base else "resized"].add(name)
        if after.place != cell.place:
            changes["moved"].add(name)
    for name, cell in end.items():
        if name in start or FILLER.match(cell.master):
            continue
        if cell.logic:
            changes["added"].add(name)
        else:
            frozen.append(name)
    return changes, frozen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--round", required=True)
    parser.add_argument("--start", required=True, type=pathlib.Path, help="DEF the round started from")
    parser.add_argument("--end", required=True, type=pathlib.Path, help="DEF the round wrote")
    parser.add_argument("--limit", type=float, default=4.0, help="percent of the start's logic cells")
    parser.add_argument("--result", required=True, type=pathlib.Path)
    options = parser.parse_args()

    try:
        start = read_components(options.start)
        end = read_components(options.end)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_count: {error}")

    cells = sum(1 for cell in start.values() if cell.logic)
    if cells == 0:
        sys.exit(f"eco_count: no logic cells in {options.start}")

    changes, frozen = count(start, end)
    touched = set().union(*changes.values())
    share = 100.0 * len(touched) / cells
    passed = share <= options.limit and not changes["removed"] and not frozen

    rows = [
        ("added", changes["added"]),
        ("resized", changes["resized"]),
        ("re-thresholded", changes["rethreshold"]),
        ("moved", changes["moved"]),
        ("removed", changes["removed"]),
    ]
    lines = [
        f"round        {options.round}",
        f"start        {options.start}",
        f"end          {options.end}",
        "",
        f"{'change':<16}  {'cells':>7}  {'share':>7}",
    ]
    for label, names in rows:
        lines.append(f"{label:<16}  {len(names):>7}  {100.0 * len(names) / cells:>6.2f}%")
    lines += [
        f"{'touched':<16}  {len(touched):>7}  {share:>6.2f}%",
        "",
        f"start_cells  {cells}",
        f"frozen_cells {len(frozen)} changed{': ' + ' '.join(sorted(frozen)[:10]) if frozen else ''}",
        f"limit        {options.limit:.1f}% touched, no cell removed, taps and macros unchanged",
        f"result       {'PASS' if passed else 'FAIL'}",
    ]
    report = "\n".join(lines) + "\n"
    options.result.parent.mkdir(parents=True, exist_ok=True)
    options.result.write_text(report)
    print(report, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
