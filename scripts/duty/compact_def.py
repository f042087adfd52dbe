#!/usr/bin/env python3
"""Copy a placed DEF without fill, tap and decap cells, supply nets and wiring, for timing on placement estimates."""
import re
import sys

SKIPPED = re.compile(r"^\s*-\s+\S+\s+(FILLER|TAPCELL|DECAP)\S*")


def compact(source, target):
    with open(source) as text:
        lines = text.readlines()
    output = []
    index = 0
    kept_cells = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("COMPONENTS "):
            body = []
            index += 1
            while not lines[index].startswith("END COMPONENTS"):
                if not SKIPPED.match(lines[index]):
                    body.append(lines[index])
                index += 1
            kept_cells = len(body)
            output.append(f"COMPONENTS {kept_cells} ;\n")
            output.extend(body)
            output.append(lines[index])
        elif line.startswith("SPECIALNETS "):
            while not lines[index].startswith("END SPECIALNETS"):
                index += 1
        elif line.startswith("NETS "):
            output.append(line)
            index += 1
            while not lines[index].startswith("END NETS"):
                current = lines[index]
                stripped = current.strip()
                # wiring starts with a routed, fixed or cover statement and runs to the net's semicolon
                if re.match(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", stripped):
                    while not lines[index].rstrip().endswith(";"):
                        index += 1
                    output.append("      ;\n")
                elif stripped.startswith("NEW "):
                    pass
                else:
                    output.append(current)
                index += 1
            output.append(lines[index])
        else:
            output.append(line)
        index += 1
    with open(target, "w") as text:
        text.writelines(output)
    return kept_cells


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: compact_def.py PLACED.def COPY.def")
    cells = compact(sys.argv[1], sys.argv[2])
    if cells == 0:
        sys.exit("compact_def.py: no cells kept")
    print(f"compact_def.py: {cells} cells kept in {sys.argv[2]}")
