#!/usr/bin/env python3
"""Collects the group figures of every flat timing run in a folder into one table."""
import glob
import os
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: summary.py FLAT_FOLDER")
        return 2
    folder = sys.argv[1]
    paths = sorted(glob.glob(os.path.join(folder, "*_*.tsv")))
    paths = [path for path in paths if not path.endswith("_clock.tsv")]
    if not paths:
        print(f"no flat timing table in {folder}")
        return 1
    rows = []
    parasitics = set()
    header = None
    for path in paths:
        with open(path) as table:
            for line in table:
                line = line.rstrip("\n")
                if line.startswith("# top_parasitics") or line.startswith("# port_parasitics"):
                    parasitics.add(line[2:].replace("\t", ": "))
                elif line.startswith("#"):
                    continue
                elif line.startswith("mode\t"):
                    header = line.split("\t")
                elif line:
                    rows.append(line.split("\t"))
    order = {"otu4": 0, "otu2": 1, "scan": 2, "ss": 0, "tt": 1, "ff": 2, "inside": 0, "across": 1, "top": 2}
    rows.sort(key=lambda row: (order.get(row[0], 9), order.get(row[1], 9), order.get(row[2], 9)))
    print("parasitics read:")
    for item in sorted(parasitics):
        print(f"  {item}")
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
