#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

module_start = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
instance_start = re.compile(r"^(\s*)(\\\S+|[A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("directory")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, help="unit names, separated by spaces")
    args = parser.parse_args()

    units = args.units.split()
    modules = {}
    order = []
    current = None
    with open(args.netlist) as source:
        for line in source:
            match = module_start.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                order.append(current)
            if current is not None:
                modules[current].append(line)
            if re.match(r"^\s*endmodule\b", line):
                current = None

    if args.top not in modules:
        sys.exit(f"split_units: no module {args.top} in {args.netlist}")

    def unit_of(module):
        base = module.split("$")[0]
        return base if base in units else None

    variants = {name: unit_of(name) for name in order if unit_of(name)}
    missing = set(units) - set(variants.values())
    if missing:
        sys.exit(f"split_units: units not kept: {' '.join(sorted(missing))}")
    others = [name for name in order if name != args.top and name not in variants]
    if others:
        sys.exit(f"split_units: modules outside the units: {' '.join(others)}")

    # '$' of a variant is spelled '__' in its file name
    for name, unit in variants.items():
        with open(f"{args.directory}/{name.replace('$', '__')}.v", "w") as target:
            target.writelines(modules[name])

    # a variant's instance names its unit, the box name of the reference
    instances = Counter()
    with open(f"{args.directory}/{args.top}.v", "w") as target:
        for line in modules[args.top]:
            match = instance_start.match(line)
            if match and match.group(2) in variants:
                instances[match.group(2)] += 1
                line = (match.group(1) + variants[match.group(2)] + match.group(3)
                        + match.group(4) + match.group(5) + line[match.end():])
            target.write(line)

    with open(f"{args.directory}/units.tsv", "w") as table:
        table.write("unit\tmodule\tinstances\n")
        for name, unit in variants.items():
            if instances[name] == 0:
                sys.exit(f"split_units: {name} is not instantiated in {args.top}")
            table.write(f"{unit}\t{name}\t{instances[name]}\n")
    print(f"split_units: {len(variants)} modules of {len(units)} units, shell {args.directory}/{args.top}.v")


if __name__ == "__main__":
    main()
