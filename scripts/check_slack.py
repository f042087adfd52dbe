#!/usr/bin/env python3
import csv
import os
import sys

levels = ["osux_port", "osux_top"]
modes = ["otu4", "otu2", "scan"]
stages = ["final", "9_detail_route", "8_global_route", "7_clock_tree", "6_detail_place"]
corners = ["ss", "tt", "ff"]


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def last_stage(reports):
    for stage in stages:
        if os.path.exists(os.path.join(reports, f"timing_{stage}_otu4_ss.tsv")):
            return stage
    return None


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py PNR_BUILD PENDING")
        return 2
    build, pending_path = sys.argv[1], sys.argv[2]
    pending = read_pending(pending_path)
    errors = []
    used = set()

    for level in levels:
        reports = os.path.join(build, level, "reports")
        stage = last_stage(reports)
        if stage is None:
            errors.append(f"{level}: no timing report under {reports}")
            continue
        # hold is judged only once the clock tree is built
        kinds = ["setup"] if stage == "6_detail_place" else ["setup", "hold"]
        for mode in modes:
            found = False
            for corner in corners:
                path = os.path.join(reports, f"timing_{stage}_{mode}_{corner}.tsv")
                if not os.path.exists(path):
                    continue
                found = True
                with open(path) as report:
                    rows = list(csv.DictReader(report, delimiter="\t"))
                if not rows:
                    errors.append(f"{path}: no rows")
                for row in rows:
                    for kind in kinds:
                        try:
                            wns = float(row[f"{kind}_wns_ps"])
                            clock = row["clock"]
                        except (KeyError, TypeError, ValueError):
                            errors.append(f"{path}: unreadable row {row}")
                            continue
                        key = f"slack_{level}_{mode}_{corner}_{clock}_{kind}"
                        if wns < 0:
                            print(f"{level:10s} {stage:15s} {mode:5s} {corner} {clock:12s} {kind:5s} {wns:9.1f} ps")
                            if key in pending:
                                used.add(key)
                            else:
                                errors.append(f"{key}: {wns:.1f} ps at {stage}, not in {pending_path}")
            if not found:
                errors.append(f"{level}: no report for mode {mode} at {stage}")
        print(f"{level}: judged at stage {stage}")

    # a listed miss that no longer fails must be taken out
    for key in sorted(k for k in pending if k.startswith("slack_")):
        if key not in used:
            errors.append(f"{key}: listed in {pending_path} but not failing")

    for error in errors:
        print("FAIL", error)
    print("slack check", "failed" if errors else "passed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
