#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# SLVT share of the standard cells of one level
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

# Taps, fillers and decaps carry no logic, and the flow's cell count leaves
# them out too.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)", re.M)
VERILOG_INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)


def masters(path):
    text = path.read_text()
    if path.suffix == ".def":
        start = text.find("\nCOMPONENTS ")
        end = text.find("\nEND COMPONENTS", start)
        if start < 0 or end < 0:
            raise ValueError(f"{path} has no COMPONENTS section")
        return DEF_COMPONENT.findall(text[start:end])
    return VERILOG_INSTANCE.findall(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, type=pathlib.Path, help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("--plan", type=float, default=15.0)
    parser.add_argument("--result", required=True, type=pathlib.Path)
    options = parser.parse_args()

    try:
        found = masters(options.layout)
    except (OSError, ValueError) as error:
        sys.exit(f"slvt_share: {error}")

    counts = collections.Counter()
    for master in found:
        flavour = STANDARD_CELL.search(master)
        if flavour and not PHYSICAL_ONLY.match(master):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"slvt_share: no standard cells in {options.layout}")

    share = 100.0 * counts["SL"] / total
    passed = share <= options.limit
    plan = "within" if share <= options.plan else "over"
    lines = [
        f"level        {options.level}",
        f"layout       {options.layout}",
        "",
        f"{'flavour':<8}  {'cells':>8}  {'share':>7}",
    ]
    for flavour in ("L", "R", "SL"):
        lines.append(f"{FLAVOUR_NAMES[flavour]:<8}  {counts[flavour]:>8}  {100.0 * counts[flavour] / total:>6.1f}%")
    lines += [
        f"{'total':<8}  {total:>8}",
        "",
        f"slvt_share   {share:.1f}%",
        f"plan         {options.plan:.1f}% for the base revision, {plan} plan",
        f"limit        {options.limit:.1f}%",
        f"result       {'PASS' if passed else 'FAIL'}",
    ]
    report = "\n".join(lines) + "\n"
    options.result.write_text(report)
    print(report, end="")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
