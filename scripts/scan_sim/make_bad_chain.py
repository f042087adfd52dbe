#!/usr/bin/env python3
"""Scratch copy of a netlist with one scan flop's SI input cut or inverted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=["break", "invert"])
    parser.add_argument("source")
    parser.add_argument("instance", help="the scan flop whose SI is changed, as trace_chains.py names it")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # the netlist writes names with brackets or slashes escaped, ended by a space
    plain = re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", arguments.instance)
    written = re.escape(arguments.instance if plain else "\\" + arguments.instance + " ")
    statement = re.compile(r"(\n\s*SDF\w+\s+" + written + r"\s*\()([^;]*?)(\.SI\(\s*((?:\\\S+\s|[^()])*?)\s*\))")
    match = statement.search(text)
    if not match:
        sys.exit(f"make_bad_chain: no scan flop {arguments.instance} with an SI pin in {arguments.source}")
    old_net = match.group(4)

    if arguments.change == "break":
        replacement = ".SI(1'b0)"
        added = ""
        message = f"SI of {arguments.instance} tied low, away from {old_net.strip()}"
    else:
        replacement = ".SI(scan_bad_inverted)"
        added = (f"\n wire scan_bad_inverted;\n INVx1_ASAP7_75t_R scan_bad_inverter (.A({old_net}),\n"
                 f"    .Y(scan_bad_inverted));")
        message = f"inverter added between {old_net.strip()} and SI of {arguments.instance}"

    # the new wire is declared ahead of the flop that reads it
    changed = text[:match.start(1)] + added + text[match.start(1):match.start(3)] + replacement + text[match.end(3):]

    with open(arguments.output, "w") as handle:
        handle.write(changed)
    print(f"make_bad_chain: {message}")


if __name__ == "__main__":
    main()
