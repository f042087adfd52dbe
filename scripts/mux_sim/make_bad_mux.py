#!/usr/bin/env python3
"""Scratch copy of the top netlist with one port clock multiplexer broken."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=["force-enable", "rising-status"],
                        help="force-enable ties the 10G gate's enable high; rising-status moves the 100G stop "
                             "status to the rising edge")
    parser.add_argument("source")
    parser.add_argument("port", type=int)
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    prefix = re.escape(f"\\u_clkmux{arguments.port}/")
    if arguments.change == "force-enable":
        pattern = re.compile(r"(\n\s*ICG\w+\s+" + prefix + r"u_gate_otu2/u_icg\s*\([^;]*?\.ENA\()((?:\\\S+\s|[^()])*?)(\))")
        match = pattern.search(text)
        if not match:
            sys.exit(f"make_bad_mux: no 10G clock gate with ENA for port {arguments.port}")
        text = text[:match.start(2)] + "1'b1" + text[match.end(2):]
        message = f"ENA of u_clkmux{arguments.port}/u_gate_otu2/u_icg tied high, away from {match.group(2).strip()}"
    else:
        pattern = re.compile(r"(\n\s*)DFFL(QNx\d_ASAP7_75t_\w+)(\s+" + prefix + r"otu4_stopped\S*\s*\()")
        match = pattern.search(text)
        if not match:
            sys.exit(f"make_bad_mux: no falling-edge 100G status flop for port {arguments.port}")
        text = text[:match.start()] + match.group(1) + "DFFH" + match.group(2) + match.group(3) + text[match.end():]
        message = f"u_clkmux{arguments.port}/otu4_stopped now samples on the rising edge (DFFH{match.group(2)})"

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"make_bad_mux: {message}")


if __name__ == "__main__":
    main()
