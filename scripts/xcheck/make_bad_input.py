#!/usr/bin/env python3

import argparse
import re
import sys


def drop_reset(text, register):
    lines = text.splitlines(keepends=True)
    in_reset = False
    for number, line in enumerate(lines):
        if re.match(r"\s*if \(!\w+\) begin\s*$", line):
            in_reset = True
            continue
        if in_reset and re.match(r"\s*end( else|\s*$)", line):
            in_reset = False
            continue
        if in_reset and re.match(r"\s*" + re.escape(register) + r"\s*<=", line):
            del lines[number]
            return "".join(lines), number + 1
    return None, 0


def tie_reset(text, instance_pattern):
    pattern = re.compile(r"^(\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
    tied = []

    def replace(match):
        name = match.group(2)
        body = match.group(3)
        if not re.search(instance_pattern, name) or ".RESETN(" not in body:
            return match.group(0)
        tied.append(name)
        body = re.sub(r"\.RESETN\([^)]*\)", ".RESETN(1'b1)", body)
        return match.group(1) + body + match.group(4)

    return pattern.sub(replace, text), tied


def main():
    parser = argparse.ArgumentParser(description="scratch copy of rtl or a netlist with a reset taken out")
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop-reset", help="remove one register from the reset branch of an rtl file")
    drop.add_argument("source")
    drop.add_argument("register")
    drop.add_argument("output")
    tie = commands.add_parser("tie-reset", help="tie the RESETN pins of matching netlist instances high")
    tie.add_argument("source")
    tie.add_argument("instances", help="regular expression on the instance name")
    tie.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    if arguments.command == "drop-reset":
        changed, line = drop_reset(text, arguments.register)
        if changed is None:
            sys.exit(f"make_bad_input: no reset of {arguments.register} in {arguments.source}")
        print(f"make_bad_input: {arguments.source}:{line}: reset of {arguments.register} removed")
    else:
        changed, tied = tie_reset(text, arguments.instances)
        if not tied:
            sys.exit(f"make_bad_input: no instance with RESETN matches {arguments.instances} in {arguments.source}")
        for name in tied:
            print(f"make_bad_input: {name}: RESETN tied high")

    with open(arguments.output, "w") as handle:
        handle.write(changed)


if __name__ == "__main__":
    main()
