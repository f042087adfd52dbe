#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--to", default="OR2x2_ASAP7_75t_R")
    args = parser.parse_args()

    instance = re.compile(r"^(\s*)%s(\s+)(\S+)(\s*\()" % re.escape(args.cell))
    module = None
    changed = None
    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:
            match = re.match(r"^\s*module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                if args.module is None:
                    args.module = module
            if changed is None and module == args.module:
                match = instance.match(line)
                if match:
                    line = match.group(1) + args.to + line[match.start(2):]
                    changed = match.group(3)
            target.write(line)

    if changed is None:
        sys.exit(f"change_gate: no {args.cell} in {args.module}")
    print(f"change_gate: {args.module} {changed}: {args.cell} -> {args.to}")


if __name__ == "__main__":
    main()
