#!/usr/bin/env python3
import csv
import glob
import os
import sys

levels = ["osux_port", "osux_top"]
modes = ["otu4", "otu2", "scan"]


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py PNR_BUILD PENDING")
        return 2
    build, pending_path = sys.argv[1], sys.argv[2]
    pending = read_pending(pending_path)
    errors = []
    listed_used = set()

    for level in levels:
        for mode in modes:
            path = os.path.join(build, level, "reports", f"timing_{mode}.tsv")
            if not os.path.exists(path):
                errors.append(f"{path}: missing")
                continue
            with open(path) as report:
                rows = list(csv.DictReader(report, delimiter="\t"))
            if not rows:
                errors.append(f"{path}: no rows")
            for row in rows:
                try:
                    wns = float(row["wns_ps"])
                    clock = row["clock"]
                except (KeyError, TypeError, ValueError):
                    errors.append(f"{path}: unreadable row {row}")
                    continue
                key = f"placed_slack_{level}_{mode}_{clock}"
                state = "met" if wns >= 0 else "negative"
                print(f"{level:10s} {mode:5s} {clock:12s} wns {wns:9.1f} ps  {state}")
                if wns < 0:
                    if key in pending:
                        listed_used.add(key)
                    else:
                        errors.append(f"{key}: {wns:.1f} ps and not in {pending_path}")

    # a listed miss that no longer fails must be taken out
    for key in sorted(k for k in pending if k.startswith("placed_slack_")):
        if key not in listed_used:
            errors.append(f"{key}: listed in {pending_path} but not failing")

    for error in errors:
        print("FAIL", error)
    print("slack check", "failed" if errors else "passed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
