#!/usr/bin/env python3

import argparse
import contextlib
import io
import re
import sys

FLAVOURS = ("R", "L", "SL")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")

# fill, tap and decap cells carry no logic and would only dilute the share
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_cells(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = []
    if path.endswith(".def") or re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.MULTILINE):
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        for line in section.group(2).splitlines():
            match = DEF_COMPONENT.match(line)
            if match:
                cells.append(match.group(2))
        declared = int(section.group(1))
        if declared != len(cells):
            raise ValueError(f"{path}: COMPONENTS declares {declared} entries, {len(cells)} read")
    else:
        if not re.search(r"^\s*module\s", text, re.MULTILINE):
            raise ValueError(f"{path}: neither a DEF nor a Verilog netlist")
        for match in VERILOG_INSTANCE.finditer(text):
            if match.group(1) not in VERILOG_KEYWORDS:
                cells.append(match.group(1))
    return cells


def count(paths):
    totals = {"standard": dict.fromkeys(FLAVOURS, 0), "physical": dict.fromkeys(FLAVOURS, 0), "other": 0}
    rows = []
    for item in paths:
        path, _, times = item.partition(":")
        multiplier = int(times) if times else 1
        cells = read_cells(path)
        standard = dict.fromkeys(FLAVOURS, 0)
        physical = 0
        other = 0
        for cell in cells:
            match = CELL.match(cell)
            if not match:
                other += 1
            elif PHYSICAL.match(cell):
                physical += 1
                totals["physical"][match.group(1)] += multiplier
            else:
                standard[match.group(1)] += 1
        for flavour in FLAVOURS:
            totals["standard"][flavour] += multiplier * standard[flavour]
        totals["other"] += multiplier * other
        rows.append((path, multiplier, standard, physical, other))
    return rows, totals


def share(counts, flavour):
    cells = sum(counts.values())
    return 100.0 * counts[flavour] / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cells by threshold flavour, and the SLVT share")
    parser.add_argument("inputs", nargs="+", metavar="FILE[:N]",
                        help="gate-level Verilog or DEF; :N counts a file N times, as for eight partitions")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent (35)")
    parser.add_argument("--include-physical", action="store_true", help="count fill, tap and decap cells too")
    parser.add_argument("--report", help="also write the printed table and verdict to this file")
    arguments = parser.parse_args()

    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = judge(arguments)
    print(output.getvalue(), end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(output.getvalue())
    return status


def judge(arguments):
    try:
        rows, totals = count(arguments.inputs)
    except (OSError, ValueError) as error:
        print(f"check_vt_share: {error}")
        return 2

    print(f"{'input':<48} {'times':>5} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7} {'physical':>8} {'other':>6}")
    for path, multiplier, standard, physical, other in rows:
        print(f"{path:<48} {multiplier:>5} {standard['R']:>8} {standard['L']:>8} {standard['SL']:>8} "
              f"{share(standard, 'SL'):>7.1f} {physical:>8} {other:>6}")

    judged = dict(totals["standard"])
    if arguments.include_physical:
        for flavour in FLAVOURS:
            judged[flavour] += totals["physical"][flavour]
    cells = sum(judged.values())
    if cells == 0:
        print("check_vt_share: no ASAP7 standard cells found")
        return 2

    print(f"total: {cells} cells", end="")
    for flavour in FLAVOURS:
        print(f", {NAMES[flavour]} {judged[flavour]} ({share(judged, flavour):.1f}%)", end="")
    print(f"; {sum(totals['physical'].values())} fill, tap and decap cells "
          f"{'counted' if arguments.include_physical else 'left out'}; {totals['other']} other instances left out")

    slvt = share(judged, "SL")
    if slvt > arguments.limit:
        print(f"VT SHARE FAIL: SLVT is {slvt:.1f}% of cells, above the {arguments.limit:g}% limit")
        return 1
    print(f"VT SHARE PASS: SLVT is {slvt:.1f}% of cells, the limit is {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
