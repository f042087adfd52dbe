#!/usr/bin/env python3
"""Signal and supply wiring inside the keep-out of a routed DEF (its placement blockage), by layer."""

import re
import sys

point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def clip_length(start, end, box):
    (x0, y0), (x1, y1) = start, end
    left, bottom, right, top = box
    if x0 == x1:
        if not left <= x0 <= right:
            return 0
        low, high = sorted((y0, y1))
        return max(0, min(high, top) - max(low, bottom))
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0
        low, high = sorted((x0, x1))
        return max(0, min(high, right) - max(low, left))
    return 0


def inside(location, box):
    left, bottom, right, top = box
    return left <= location[0] <= right and bottom <= location[1] <= top


def main():
    if len(sys.argv) != 2:
        print("usage: keepout_wires.py FINAL.def")
        return 2
    units = None
    box = None
    section = None
    counts = {}
    routed = 0
    last = None

    with open(sys.argv[1]) as channel:
        for line in channel:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("- PLACEMENT RECT") and box is None:
                values = [float(value) for value in re.findall(r"-?\d+", text)]
                box = (values[0], values[1], values[2], values[3])
            elif text.startswith("SPECIALNETS"):
                section = "supply"
            elif text.startswith("NETS"):
                section = "signal"
            elif text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
            if section is None or box is None:
                continue

            # each routing statement of the flow's DEF stands on a line of its own
            match = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", text)
            if not match or "RECT" in text or "VIRTUAL" in text:
                continue
            layer = match.group(1)
            last = None
            routed += 1
            tail = text[match.end():]
            pieces = point.findall(tail)
            via = re.search(r"\)\s+(\S+)\s*;?\s*$", tail)
            for x_text, y_text in pieces:
                x = last[0] if x_text == "*" else float(x_text)
                y = last[1] if y_text == "*" else float(y_text)
                current = (x, y)
                if last is not None:
                    length = clip_length(last, current, box)
                    if length > 0:
                        entry = counts.setdefault((section, layer), [0, 0.0, 0])
                        entry[0] += 1
                        entry[1] += length
                last = current
            if via and last is not None and not via.group(1).startswith("(") and inside(last, box):
                if not via.group(1).startswith("RECT") and via.group(1) not in ("+", ";"):
                    entry = counts.setdefault((section, via.group(1).split("_")[0]), [0, 0.0, 0])
                    entry[2] += 1

    if box is None:
        print("FAIL: no placement blockage in the DEF")
        return 1
    if units is None or routed == 0:
        print("FAIL: no units or no routed net in the DEF")
        return 1
    left, bottom, right, top = (value / units for value in box)
    print(f"keep-out {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um")
    print("kind\tlayer\tsegments\tlength_um\tvias")
    for (section, name), (segments, length, vias) in sorted(counts.items()):
        print(f"{section}\t{name}\t{segments}\t{length / units:.1f}\t{vias}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
