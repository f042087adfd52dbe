#!/usr/bin/env python3
"""Length and polarity at which each chain's scan_out follows its scan_in in a shift simulation."""

import argparse
import re
import sys

import numpy as np


def read_shift(path):
    rows = []
    done = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^shift (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$", line)
            if match:
                rows.append((match.group(2), match.group(3)))
                continue
            match = re.match(r"^SCANSIM DONE (\d+) cycles", line)
            if match:
                done = int(match.group(1))
    return rows, done


def bits(rows, column, chain, width):
    # the vectors are printed with the highest chain first
    values = [row[column][width - 1 - chain].lower() for row in rows]
    known = np.array([value in "01" for value in values])
    ones = np.array([value == "1" for value in values])
    return known, ones


def follow(applied, observed_known, observed, lengths, minimum):
    """(length, polarity) pairs at which every bit after the flush matches, and the best partial match."""
    count = len(applied)
    found = []
    best = (0.0, None, None)
    for length in lengths:
        compared = count - length + 1
        if compared < minimum:
            continue
        source = applied[:compared]
        target = observed[length - 1:]
        known = observed_known[length - 1:]
        for polarity in (0, 1):
            matches = known & ((source ^ bool(polarity)) == target)
            share = matches.mean()
            if share == 1.0:
                found.append((length, polarity))
            if share > best[0]:
                best = (share, length, polarity)
    return found, best


def read_expected(path):
    expected = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            expected[int(row["chain"])] = row
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log with the shift lines")
    parser.add_argument("expected", help="tsv of trace_chains.py")
    parser.add_argument("--output", required=True, help="tsv of the results per chain")
    parser.add_argument("--minimum", type=int, default=300, help="fewest bits compared after a chain is flushed")
    arguments = parser.parse_args()

    expected = read_expected(arguments.expected)
    rows, done = read_shift(arguments.log)
    if done is None or done != len(rows) or not rows:
        print(f"check_shift: the simulation did not finish ({len(rows)} shift lines, end line {done})")
        sys.exit(1)
    width = len(rows[0][0])
    if width != len(expected):
        print(f"check_shift: {width} chains simulated, {len(expected)} expected")
        sys.exit(1)

    failures = 0
    with open(arguments.output, "w") as handle:
        handle.write("chain\texpected_length\texpected_inverting\tmeasured_length\tmeasured_inverting"
                     "\tbits_compared\tbest_match\tverdict\n")
        for chain in range(width):
            row = expected[chain]
            applied_known, applied = bits(rows, 0, chain, width)
            observed_known, observed = bits(rows, 1, chain, width)
            if not applied_known.all():
                print(f"check_shift: chain {chain}: scan_in has unknown bits")
                sys.exit(1)
            found, best = follow(applied, observed_known, observed, range(1, len(rows) + 1), arguments.minimum)
            want_length = int(row["flops"]) if row["complete"] == "yes" else None
            want_inverting = int(row["inverting"]) if row["complete"] == "yes" else None
            if not found:
                verdict = "never follows"
                measured = ("-", "-", "-")
            elif len(found) > 1:
                verdict = "ambiguous"
                measured = ("/".join(str(item[0]) for item in found), "/".join(str(item[1]) for item in found), "-")
            else:
                length, polarity = found[0]
                measured = (length, polarity, len(rows) - length + 1)
                if want_length is None:
                    verdict = "no expectation: " + row["error"]
                elif length != want_length:
                    verdict = "other length"
                elif polarity != want_inverting:
                    verdict = "other polarity"
                else:
                    verdict = "pass"
            if verdict != "pass":
                failures += 1
            best_text = f"{best[0]:.3f} at {best[1]}/{best[2]}" if best[1] is not None else "-"
            handle.write("\t".join(str(value) for value in (
                chain, row["flops"], row["inverting"], *measured, best_text, verdict)) + "\n")
            if verdict != "pass":
                if want_length is None:
                    wanted = f"trace incomplete after {row['flops']} flops"
                else:
                    wanted = f"expected {row['flops']} flops, inverting {row['inverting']}"
                print(f"check_shift: chain {chain}: {verdict} ({wanted}; measured {measured[0]}, {measured[1]}; "
                      f"best match {best_text})")

    print(f"check_shift: {width} chains, {len(rows)} shift cycles, {width - failures} follow as expected, "
          f"{failures} do not")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
