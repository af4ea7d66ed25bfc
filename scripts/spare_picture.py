#!/usr/bin/env python3
"""Draws the spare clusters in black over the units of a placed block."""
import sys

import numpy as np

import layout_picture


def main(dump, png, width_px=1000):
    lines = open(dump).read().split("\n")
    _, die_x, die_y = lines[0].split()
    scale = width_px / float(die_x)
    height_px = int(float(die_y) * scale) + 1
    image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)
    rows = [line.split() for line in lines[1:] if line]
    rows.sort(key=lambda row: (row[0].startswith("spare_"), row[0] != "macro"))

    # Units are drawn pale so that the clusters stand out, and each spare
    # is widened to three pixels, since a cell is under one.
    for unit, x, y, dx, dy in rows:
        spare = unit.startswith("spare_")
        if not spare and unit != "macro" and not unit.startswith("u_"):
            continue
        x0 = int(float(x) * scale)
        x1 = max(x0 + 1, int((float(x) + float(dx)) * scale))
        y1 = height_px - int(float(y) * scale)
        y0 = min(y1 - 1, height_px - int((float(y) + float(dy)) * scale))
        if spare:
            colour = (0, 0, 0)
            x0, x1, y0, y1 = x0 - 1, x1 + 1, y0 - 1, y1 + 1
        else:
            colour = layout_picture.COLOURS.get(unit, layout_picture.OTHER)
            if unit != "macro":
                colour = tuple(255 - (255 - channel) * 2 // 5 for channel in colour)
        image[max(y0, 0):max(y1, 0), max(x0, 0):max(x1, 0)] = colour
    layout_picture.write_png(png, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
