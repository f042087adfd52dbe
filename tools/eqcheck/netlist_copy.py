#!/usr/bin/env python3

import argparse
import re
import sys

module_start = re.compile(r"^\s*module\s+(\S+)\s*\(")
instance_start = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
output_line = re.compile(r"^(\s*)output(\s+.*?)?\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[],
                        help="regular expression on the cell name")
    args = parser.parse_args()

    drop = [re.compile(pattern + "$") for pattern in args.drop_cell]
    removed = set()
    dropped = 0
    in_top = False
    in_header = False
    pending = None
    header = []

    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:
            if pending is not None:
                pending.append(line)
                if ";" in line:
                    text = "".join(pending)
                    if re.search(r"\(\s*\)\s*;\s*$", text) is None:
                        sys.exit(f"netlist_copy: {text.split()[1]} has connections, not dropped")
                    dropped += 1
                    pending = None
                continue

            match = module_start.match(line)
            if match:
                in_top = match.group(1) == args.top
                in_header = in_top

            if in_header:
                header.append(line)
                if ");" in line:
                    in_header = False
                    text = "".join(header)
                    for name in args.remove_port:
                        text, count = re.subn(r"(?<![\w$\\])%s(?![\w$])\s*,?" % re.escape(name), "", text)
                        if count:
                            removed.add(name)
                    target.write(re.sub(r",(\s*)\)\s*;", r"\1);", text))
                continue

            if in_top:
                match = output_line.match(line)
                if match and match.group(3) in args.remove_port:
                    target.write(f"{match.group(1)}wire{match.group(2) or ''} {match.group(3)};\n")
                    continue

                match = instance_start.match(line)
                if match and any(pattern.match(match.group(1)) for pattern in drop):
                    pending = [line]
                    if ";" in line:
                        pending = None
                        if re.search(r"\(\s*\)\s*;\s*$", line) is None:
                            sys.exit(f"netlist_copy: {match.group(2)} has connections, not dropped")
                        dropped += 1
                    continue

            target.write(line)

    missing = set(args.remove_port) - removed
    if missing:
        sys.exit(f"netlist_copy: no port {' '.join(sorted(missing))} in {args.top}")
    print(f"netlist_copy: {args.output}: {len(removed)} ports removed, {dropped} cells dropped")


if __name__ == "__main__":
    main()
