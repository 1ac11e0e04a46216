#!/usr/bin/env python3
# Bump feed points of the power grid, as sign-off's [power] sources: bump_sources.py WIDTH HEIGHT

import argparse
import sys

BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_SQUARE = 16.0

# M9 straps of each net, from the die's west edge
STRAP_PITCH = 6.25
STRAP_WIDTH = 1.6
STRAP_START = {"VDD": 4.6875, "VSS": 7.8125}

# Four points on each strap, centred on the bump's row
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def straps(net, width):
    """Centres of the net's M9 straps that lie wholly on the die."""
    centres = []
    k = 0
    while STRAP_START[net] + k * STRAP_PITCH + STRAP_WIDTH / 2 <= width:
        centres.append(STRAP_START[net] + k * STRAP_PITCH)
        k += 1
    return centres


def bumps(net, width, height):
    """Centres of the net's bumps on the die, column by column from the west."""
    found = []
    i = 0
    while BUMP_OFFSET + i * BUMP_PITCH < width:
        j = 0
        while BUMP_OFFSET + j * BUMP_PITCH < height:
            if ((i + j) % 2 == 0) == (net == "VDD"):
                found.append((BUMP_OFFSET + i * BUMP_PITCH, BUMP_OFFSET + j * BUMP_PITCH))
            j += 1
        i += 1
    return found


def source_lines(net, width, height):
    lines = [f"sources.{net} = ["]
    centres = straps(net, width)
    for x, y in bumps(net, width, height):
        fed = [strap for strap in centres if abs(strap - x) <= BUMP_SQUARE / 2]
        if not fed:
            sys.exit(f"the {net} bump at ({x:g}, {y:g}) has no {net} strap within {BUMP_SQUARE / 2:g} um")
        for strap in fed:
            points = ", ".join(f'["M9", {strap:g}, {y + offset:g}]' for offset in POINT_OFFSETS)
            lines.append(f"    {points},")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float, help="die width in um")
    parser.add_argument("height", type=float, help="die height in um")
    arguments = parser.parse_args()
    if arguments.width <= BUMP_OFFSET or arguments.height <= BUMP_OFFSET:
        sys.exit(f"a die of {arguments.width:g} x {arguments.height:g} um holds no bump")
    for net in ("VDD", "VSS"):
        print("\n".join(source_lines(net, arguments.width, arguments.height)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
