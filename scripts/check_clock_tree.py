#!/usr/bin/env python3
"""Judges the clock trees of both levels on the flat timing tables of each mode and corner."""
import argparse
import csv
import os
import sys

LIMITS = {
    "top_core_insertion": 650.0,
    "top_core_skew": 120.0,
    "port_clock_insertion": 380.0,
    "port_clock_skew": 60.0,
    "port_core_insertion": 200.0,
    "port_core_skew": 40.0,
}
INSTANCES = [f"u_port{index}" for index in range(8)]


def read_table(path):
    header = {}
    rows = []
    with open(path) as table:
        lines = []
        for line in table:
            if line.startswith("# "):
                key, _, value = line[2:].rstrip("\n").partition("\t")
                header[key] = value
            else:
                lines.append(line)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        row["mean_ps"] = float(row["mean_ps"])
    return header, rows


def same_folder(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def check_header(header, path, top, port):
    problems = []
    for key, folder in (("top_dir", top), ("port_dir", port)):
        if key not in header or not same_folder(header[key], folder):
            problems.append(f"{path}: made from {key} {header.get(key, '?')}, not {folder}")
    for key, folder in (("top_netlist", top), ("port_netlist", port)):
        name, _, stamp = header.get(key, "").rpartition(" ")
        netlist = os.path.join(folder, "final.v")
        if not os.path.exists(netlist):
            problems.append(f"{netlist}: missing")
        elif not stamp.isdigit() or int(stamp) != int(os.path.getmtime(netlist)):
            problems.append(f"{path}: older than {netlist}; run the flat timing again")
    return problems


def spread(values):
    return min(values), max(values), max(values) - min(values)


def port_clock(mode, instance):
    return {"otu4": "otu4_clk_", "otu2": "otu2_clk_", "scan": "scan_clk"}[mode] + (
        "" if mode == "scan" else instance[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="folder of the top level (final.v)")
    parser.add_argument("--port", required=True, help="folder of the partition (final.v)")
    parser.add_argument("--flat", required=True, help="folder of the flat timing tables")
    parser.add_argument("--modes", nargs="+", default=["otu4", "otu2", "scan"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=PS",
                        help="replace a limit, for example top_core_skew=100")
    args = parser.parse_args()

    limits = dict(LIMITS)
    for item in args.limit:
        name, _, value = item.partition("=")
        if name not in limits:
            parser.error(f"unknown limit {name}; known: {', '.join(limits)}")
        limits[name] = float(value)

    problems = []
    lines = []

    def judge(mode, corner, tree, scope, sinks, low, high, skew, insertion_limit, skew_limit):
        verdict = "met"
        if insertion_limit is not None and (high > insertion_limit or skew > skew_limit):
            verdict = "MISSED"
            problems.append(f"{mode} {corner} {tree} {scope}: insertion {high:.1f} ps "
                            f"(limit {insertion_limit:.0f}), skew {skew:.1f} ps (limit {skew_limit:.0f})")
        if insertion_limit is None:
            verdict = "not judged"
        limit_words = ("-", "-") if insertion_limit is None else (f"{insertion_limit:.0f}", f"{skew_limit:.0f}")
        lines.append([mode, corner, tree, scope, str(sinks), f"{low:.1f}", f"{high:.1f}", limit_words[0],
                      f"{skew:.1f}", limit_words[1], verdict])

    tables = {}
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.flat, f"{mode}_{corner}_clock.tsv")
            if not os.path.exists(path):
                problems.append(f"{path}: missing; run the flat timing of mode {mode} at {corner}")
                continue
            header, rows = read_table(path)
            stale = check_header(header, path, args.top, args.port)
            problems.extend(stale)
            if not stale:
                tables[mode, corner] = (header, rows)

    # in scan mode one clock feeds both partition trees, so the otu4 tables tell which tree a register is on
    tree_of = {}
    for (mode, corner), (header, rows) in tables.items():
        if mode != "otu4":
            continue
        for row in rows:
            if row["kind"] == "register" and row["level"] in INSTANCES:
                tree_of[row["pin"]] = "core" if row["clock"] == "core_clk" else "port"
    if "scan" in args.modes and not tree_of:
        problems.append("scan mode needs an otu4 table of the same inputs to tell the partition trees apart")

    parasitics = set()
    for (mode, corner), (header, rows) in sorted(tables.items()):
        parasitics.add(f"top: {header.get('top_parasitics', '?')}; partition: {header.get('port_parasitics', '?')}")

        # core_clk from the top port to every register and SRAM, partitions included
        if mode in ("otu4", "otu2"):
            sinks = [row for row in rows if row["clock"] == "core_clk" and row["kind"] in ("register", "sram")]
            if not sinks:
                problems.append(f"{mode} {corner}: no core_clk sink in the table")
            else:
                low, high, skew = spread([row["mean_ps"] for row in sinks])
                judge(mode, corner, "core_clk", "whole hierarchy", len(sinks), low, high, skew,
                      limits["top_core_insertion"], limits["top_core_skew"])
                for label, chosen in (("top registers", lambda row: row["level"] == "top" and row["kind"] == "register"),
                                      ("SRAM clock pins", lambda row: row["kind"] == "sram"),
                                      ("partition registers", lambda row: row["level"] != "top")):
                    part = [row["mean_ps"] for row in sinks if chosen(row)]
                    if part:
                        judge(mode, corner, "core_clk", label, len(part), *spread(part), None, None)

        # each partition's trees from the driver of its clock pin
        for instance in INSTANCES:
            references = {row["pin"].split(":")[0].split("/")[1]: row["mean_ps"]
                          for row in rows if row["level"] == instance and row["kind"] == "partition_pin"}
            for tree, pin, clock in (("port", "port_clk", port_clock(mode, instance)),
                                     ("core", "core_clk", "scan_clk" if mode == "scan" else "core_clk")):
                if pin not in references:
                    problems.append(f"{mode} {corner} {instance}: no arrival at the driver of {pin}")
                    continue
                if mode == "scan":
                    sinks = [row["mean_ps"] for row in rows if row["level"] == instance and row["kind"] == "register"
                             and row["clock"] == clock and tree_of.get(row["pin"]) == tree]
                else:
                    sinks = [row["mean_ps"] for row in rows if row["level"] == instance and row["kind"] == "register"
                             and row["clock"] == clock]
                if not sinks:
                    problems.append(f"{mode} {corner} {instance}: no register on the {pin} tree")
                    continue
                low, high, skew = spread([value - references[pin] for value in sinks])
                if tree == "port":
                    judge(mode, corner, f"{pin} ({clock})", instance, len(sinks), low, high, skew,
                          limits["port_clock_insertion"], limits["port_clock_skew"])
                elif mode == "scan":
                    judge(mode, corner, f"{pin} ({clock})", instance, len(sinks), low, high, skew, None, None)
                else:
                    judge(mode, corner, f"{pin} ({clock})", instance, len(sinks), low, high, skew,
                          limits["port_core_insertion"], limits["port_core_skew"])

    print("parasitics read:")
    for item in sorted(parasitics):
        print(f"  {item}")
    header = ["mode", "corner", "tree", "scope", "sinks", "insertion_min_ps", "insertion_max_ps", "limit_ps",
              "skew_ps", "limit_ps", "verdict"]
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    for row in [header] + lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for problem in problems:
        print(f"FAIL {problem}")
    print("clock tree check", "failed" if problems else "passed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
